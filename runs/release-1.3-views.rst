Release 1.3's hand-off views
============================

Release 1.3's records give its sign-off figures but not the checksums of its
hand-off views, which release 1.4 is compared with. A checkout of commit
25fa4d8 with a build folder of its own wrote them:

::

  $ git checkout 25fa4d8
  $ make saturated-views THREADS=8
  make: *** [eco/saturated_relocate/eco.mk:125: saturated-views] Error 2

The run took 580 s. It built release 1.2's layouts from the frozen files,
applied the change to the routed partition, and wrote every GDS, LEF,
Liberty, netlist, SPEF and SDC view of both levels. It then stopped at its
last step, the copy of the top's spare map into the change's view folder,
because the change's top folder holds copies of the top's final files but no
spare map. The top's spare map is release 1.2's, committed in ``handoff/``,
so no view is missing. The failure is a fault of release 1.3's ``saturated-views``
rule, which its release build did not run.

``scripts/final_checksums.sh`` gives the first 16 hexadecimal digits of each
file's SHA-256, the SPEF files without their ``*DATE`` line (``make
checksums`` runs it on a build of the main line). For release 1.3 it reads the
change's folders:

::

  $ scripts/final_checksums.sh build/eco/saturated_relocate/pvc_part \
      build/eco/saturated_relocate/pvc_top build/eco/saturated_relocate/views
  pvc_part final.def                  b04bec9bc9ed3b5f
  pvc_part final.gds                  c40ba3dc26b91ab7
  pvc_part final.v                    905cbc2dadbe80c6
  pvc_part final.spef                 c0548ebcf8b56952
  pvc_part views/pvc_part.lef         6d318133a61f62e6
  pvc_part views/pvc_part.v           905cbc2dadbe80c6
  pvc_part views/pvc_part.gds         c40ba3dc26b91ab7
  pvc_part views/pvc_part_SS.lib      ba459c0b7a0d1b5b
  pvc_part views/pvc_part_TT.lib      44b4dd2873a9fe76
  pvc_part views/pvc_part_FF.lib      64b491b7541b5746
  pvc_part views/pvc_part_SS.spef     c0548ebcf8b56952
  pvc_part views/pvc_part_TT.spef     c0548ebcf8b56952
  pvc_part views/pvc_part_FF.spef     c0548ebcf8b56952
  pvc_top  final.def                  4c1c09a77e2ba726
  pvc_top  final.gds                  d7b4164407144a12
  pvc_top  final.v                    b7c7047baf3fc0e0
  pvc_top  final.spef                 8aeaaa50ee1a1871
  pvc_top  views/pvc_top.lef          2d105bb1dfe1702c
  pvc_top  views/pvc_top.v            b7c7047baf3fc0e0
  pvc_top  views/pvc_top.gds          d7b4164407144a12
  pvc_top  views/pvc_top_SS.lib       f385dfd51d11f690
  pvc_top  views/pvc_top_TT.lib       8d3e12d08773541c
  pvc_top  views/pvc_top_FF.lib       9ac3c77c254a697b
  pvc_top  views/pvc_top_SS.spef      8aeaaa50ee1a1871
  pvc_top  views/pvc_top_TT.spef      8aeaaa50ee1a1871
  pvc_top  views/pvc_top_FF.spef      8aeaaa50ee1a1871

Every checksum equals that of the same files in the release build of
a524d1a, whose build files release 1.3 keeps. The partition's final SPEF
stands for each corner's view, since the kit's extraction rules hold one
model. The top's DEF, netlist and LEF are release 1.2's (DEF
4c1c09a77e2ba726, netlist b7c7047baf3fc0e0), and its GDS merges the patched
partition.

The partition's pins, as ``scripts/pin_table.py`` lists them from its final
DEF (name, layer and rectangle in database units, one shape a line), are 448
shapes, and equal release 1.2's. The list is kept as
``runs/pins/pvc_part-release-1.3.txt``, written by that script from the
build above, for the comparison with release 1.4.
