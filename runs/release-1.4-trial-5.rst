Release 1.4 trial 5: the release candidate
==========================================

A clean checkout of commit fd95b01 (trial 4's flow with the reset branch's
net named apart from its buffer), with an empty build folder, run with the
release build's command:

::

  $ make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12 THREADS=8

The layouts are trial 4's: the top's final DEF differs from trial 4's only
in the name of the net ``ready_reset_buffer_out``, and the partition's is
byte-equal. Both levels' pins and abstracts equal release 1.3's.

Exit 0 after 3,806 s:

::

  SIGNOFF PASS pvc_part: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS pvc_top: 31 passed; not applicable: frozen, antenna, record

All eleven own checks passed (own-checks-10): flat timing +1.4 ps setup and
+15.2 ps hold, hierarchy 570.3 ps with 62.7 ps skew, partitions 264.6 ps from
their pins with 26.4 ps skew, 69.9 mW at full load with 6.4% idle and 33.9%
partial, 0 SRAM enables in idle partitions. The sign-off runs are
pvc_part-signoff-11 and pvc_top-signoff-9, and the ``--record`` run wrote
``runs/signoff.csv`` again at both levels.

On the same build, beside the top's sign-off:

::

  $ signoff run signoff/pvc_part.toml -j 3 --release     2,195 s
  SIGNOFF PASS pvc_part: 31 passed; not applicable: frozen, antenna, levels

(pvc_part-release-1.4). The build is the release build of
``runs/release-1.4.rst``.

Later commits change records and documents only, so this build stands for
the release commit, as the builds of 262d4ac and a524d1a did for releases
1.2 and 1.3.
