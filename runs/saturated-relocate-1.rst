saturated-relocate 1: mapping the change onto spare cells
=========================================================

The change of release 1.3 (a saturated count in any state relocates) was
mapped onto the spare cells of release 1.2's routed partition in two attempts.
Both ran the ECO stage (``flow/common/spare_eco.tcl``) on a copy of
``build/pvc_part/final.odb``, whose DEF is byte-equal to the release 1.2 build,
and both routed the touched nets with no DRC or antenna violation in under a
minute. Slacks are the stage's own, on its extraction.

The verdict registers ``u_verdict.verdict[0..3]`` have no clock gate. Each
holds through a hold term merged into the cell in front of its D pin, and the
relocate bits of both lanes had 55 to 78 ps of setup at sign-off
(pvc_part-signoff-9), with the count comparators' cone ahead of them.

First attempt: gating at the D pins
-----------------------------------

Each lane formed ``take = valid and any saturated`` (an AOI22 with its inputs
in pairs), and each verdict register's D pin moved onto a new net:
``D = old D or take`` for the relocate bit (NOR2 then inverter) and ``D = old
D and not take`` for the reprogram bit (inverter then NOR2), on sets 7 and 14.
This put two x1 gates and a detour of 15 to 22 um each way behind the old D
logic::

  spare eco: net saturated_relocate_high_0 16.1 um, setup SS -22.2 ps
  spare eco: net saturated_relocate_low_0 15.9 um, setup SS +0.2 ps
  spare eco: net saturated_relocate_high_1 21.7 um, setup SS +1.7 ps
  spare eco: net saturated_relocate_low_1 21.3 um, setup SS +7.9 ps

  46.4  989.3 ^ hold10965/Y (BUFx2_ASAP7_75t_R)
  24.5 1013.8 v spare_7_nor2_0/Y (NOR2x1_ASAP7_75t_R)
  31.1 1045.0 ^ spare_7_inv_0/Y (INVx1_ASAP7_75t_R)
        -22.2   slack (VIOLATED)

The hold buffer in front of lane 0's relocate bit now drove 15 um of wire to
the spare set, and the two spare gates added 56 ps.

Second attempt: gating inside the hold term
-------------------------------------------

Valid and the count-saturated registers arrive with more than 120 ps of
setup, so the change moved to their side of the hold term. The AND of each
lane's eight count-saturated outputs already exists for the record's flag.
``clear = valid and none saturated`` takes an inverter and a NOR2. The
relocate bit's old hold gate (an OAI21 or OAI22) is replaced by a spare AOI22,
``not (clear and keep or not valid and QN)``, fed by the old gate's "no
relocate" input, so the comparators' path passes one spare gate in place of
the old gate and its hold buffer. The reprogram bit's load term takes
``clear`` where it took ``valid`` (lane 1's AO32), or ``not clear`` where it
took ``not valid`` through an AOI21 (lane 0). Seven spare cells in sets 7 and
14, and 21 nets routed again::

  spare eco: net saturated_relocate_high_0 16.1 um, setup SS 23.0 FF 394.9 ps, hold SS 121.3 FF 50.5 ps
  spare eco: net saturated_relocate_high_1 20.4 um, setup SS 56.2 FF 411.8 ps, hold SS 130.5 FF 49.9 ps
  spare eco: net saturated_relocate_clear_n_0 16.5 um, setup SS 273.5 FF 549.5 ps, hold SS 180.2 FF 78.0 ps
  spare eco: net saturated_relocate_clear_1 22.1 um, setup SS 232.2 FF 543.5 ps, hold SS 173.4 FF 69.3 ps
  worst slack max 11.4
  worst slack min 12.3
  spares: saturated_relocate uses 7 cells in 2 sets, 17 of 19 sets complete and unused
  spares: farthest row point (1.1, 123.5) um is 65.1 um from a complete unused set, over the 50 um of the base

The design's worst setup and hold stay on paths that the change does not
touch. This mapping is the one in ``eco/saturated_relocate/edits.tcl``.

Sign-off of the change's partition configuration on this layout
(``--only lock,logic,timing,layout,goals,rebuilt``, before the bench's part
of the patch was in): SIGNOFF PARTIAL with 23 passed, among them frozen (7 of
7), equiv and rtl against the patched RTL, and slack with setup +10.6 ps and
hold +12.2 ps, the figures of release 1.2.

Open: the farthest row point from a complete unused set is 65.1 um, over the
50 um that the base keeps, because sets 7 and 14 near the partition's west
edge are taken.
