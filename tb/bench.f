tb/pvc_tb_pkg.sv
tb/pvc_tb.sv
