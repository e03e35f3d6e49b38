MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_PYTHON ?= python3

.PHONY: model vectors

model:
	cd $(MODEL_ROOT) && $(MODEL_PYTHON) -B -m unittest discover -v -s model -t .

vectors:
	cd $(MODEL_ROOT) && $(MODEL_PYTHON) -B -m model.cases tests/cases
