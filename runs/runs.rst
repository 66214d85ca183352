..
   ==========================================================================
   runs.rst
   Table of the flow runs
   ==========================================================================

=================
KARLOVAC-IFU Runs
=================

Every run that decided something is listed below, with its record. Slack is
setup at SS with 5% OCV and 30 ps of uncertainty, hold at FF. A dash means that
the stage was not reached. Area is the placed standard-cell area without
macros and taps. A sign-off row gives the sign-off command's figures on the
routed layout with extracted parasitics, and a routed row the flow's
constraints on the same extraction before the ECO. The global-routing row of r09b is
from a separate global routing of its tree database with congestion
allowed, since the flow's own stage stopped on overflow. Run r14 is a new
ECO on the routed database of r13, so its placement, tree and routing rows
are those of r13, and run r17 is a new ECO on the routed database of r16 in
the same way, as is run r22 on that of r21 (two passes, r22a and r22b). Runs r23a and r23b are the sign-off runs of the two-stage and the three-stage ECO on the layout of r23. The tree row of r24 gives the repair's endpoint TNS. Run r18 is the clean-checkout rebuild of release 1.0
(its sign-off verdict fails only the comparison of the committed views). Run r19 is a set of experiments on single stages of r17 and r18, which
changed nothing in the design and has no row (record r19_repeatability.rst). Run r20 is
the first pass of the flow with database ids from the DEF (commit c101110),
with a second build of the same commit in a clean clone beside it; its
rows are those of the checkout's build, whose first pass was stopped
(record, section 3). The sign-off row of r15 is a run that was not recorded;
its netlist fails equivalence (record, section 6).

=====  ============  ==========  =========  ========  ========  =========  ======  =====  =========  ==============================
Run    RTL commit    Depth       Stage      WNS (ps)  TNS (ns)  Hold (ps)  GR ovf  DRC    Area um2   Record
=====  ============  ==========  =========  ========  ========  =========  ======  =====  =========  ==============================
r01    6ac7f96       6           placement  -256.0    -668.9    -          -       -      6,247      r01_trial_placement.rst
r02a   adff465       6           placement  -32.9     -34.2     -          -       -      6,235      r02_depth_choice.rst
r02b   adff465       8           placement  -57.9     -123.2    -          -       -      7,133      r02_depth_choice.rst
r03    94763c6       8           placement  -29.9     -3.9      -          -       -      7,661      r03_second_timing_round.rst
r04    8a34d16       8           placement  -89.8     -31.9     -          -       -      7,545      r04_ci_placement.rst
r05a   111c68b       8           placement  -139.4    -4.3      -          -       -      -          r05_loop_end_and_tree.rst
r05b   d2935cd       8           placement  -100.8    -47.1     -          -       -      -          r05_loop_end_and_tree.rst
r05c   e47d729       8           placement  -17.3     -3.4      -          -       -      7,730      r05_loop_end_and_tree.rst
r06    e47d729       8           tree       -120.2    -39.5     -107.4     -       -      -          r06_first_tree.rst
r07    e47d729       8           glob. rt.  -181.4    -138.6    -48.0      0       -      -          r07_first_route.rst
r08    e47d729       8           glob. rt.  -128.4    -108.3    -20.4      0       -      -          r08_routed.rst
r08b   e47d729       8           glob. rt.  -142.9    -102.8    -32.0      0       -      -          r08_routed.rst
r08b   e47d729       8           sign-off   -150.6    -103.0    -40.7      0       0      8,042      r08_routed.rst
r09a   uncommitted   8           placement  +2.7      0.0       -          -       -      -          r09_head_path.rst
r09b   08df33d       8           tree       -69.3     -30.6     +5.0       -       -      -          r09_head_path.rst
r09b   08df33d       8           glob. rt.  -111.6    -64.3     -29.1      7       -      -          r09_head_path.rst
r10    08df33d       8           placement  -5.9      -0.03     -          -       -      7,919      r10_full_pass.rst
r10    08df33d       8           tree       -81.0     -41.3     +4.9       -       -      -          r10_full_pass.rst
r10    08df33d       8           glob. rt.  -132.8    -77.0     -21.3      0       -      -          r10_full_pass.rst
r10    08df33d       8           sign-off   -136.3    -67.8     -20.2      0       0      8,463      r10_full_pass.rst
r11    08df33d       8           placement  -26.1     -8.0      -          -       -      -          r11_frozen_outline.rst
r11    08df33d       8           tree       -78.9     -52.0     +5.0       -       -      -          r11_frozen_outline.rst
r11    08df33d       8           glob. rt.  -128.9    -84.9     -55.3      0       -      -          r11_frozen_outline.rst
r12    08df33d       8           placement  -38.5     -8.8      -          -       -      7,915      r12_frozen_pass.rst
r12    08df33d       8           tree       -76.8     -54.6     +4.9       -       -      -          r12_frozen_pass.rst
r12    08df33d       8           glob. rt.  -129.3    -89.4     +5.0       0       -      -          r12_frozen_pass.rst
r12    08df33d       8           sign-off   -128.7    -77.2     -8.4       0       0      8,475      r12_frozen_pass.rst
r12e   08df33d       8           sign-off   -59.7     -18.7     +1.8       0       0      8,488      r12_frozen_pass.rst
r13    c362f37       8           placement  +2.0      0.0       -          -       -      7,405      r13_closure.rst
r13    c362f37       8           tree       -44.1     -3.2      +4.9       -       -      -          r13_closure.rst
r13    c362f37       8           glob. rt.  -59.3     -1.2      +5.0       0       -      -          r13_closure.rst
r13    c362f37       8           routed     -33.7     -0.2      -1.7       0       0      8,148      r13_closure.rst
r13    c362f37       8           sign-off   -34.5     -0.21     -4.8       0       0      8,177      r13_closure.rst
r14    c362f37       8           sign-off   -18.8     -0.044    +4.8       0       0      8,376      r14_eco.rst
r15    d292b71       8           placement  +1.1      0.0       -          -       -      -          r15_redirect_rtl.rst
r15    d292b71       8           tree       -32.0     -1.0      +5.0       -       -      -          r15_redirect_rtl.rst
r15    d292b71       8           glob. rt.  -55.2     -0.54     +5.0       0       -      -          r15_redirect_rtl.rst
r15    d292b71       8           routed     -32.3     -0.0      -1.7       0       0      -          r15_redirect_rtl.rst
r15    d292b71       8           sign-off   -26.5     -0.029    +5.5       0       0      8,323      r15_redirect_rtl.rst
r16    d292b71       8           placement  +1.1      0.0       -          -       -      -          r16_restitch.rst
r16    d292b71       8           glob. rt.  -55.2     -0.54     -          0       -      -          r16_restitch.rst
r16    d292b71       8           routed     -35.3     -0.1      -5.6       0       0      -          r16_restitch.rst
r16    d292b71       8           sign-off   -8.4      -0.018    +5.7       0       0      8,331      r16_restitch.rst
r17    d292b71       8           sign-off   +10.7     0.0       +5.7       0       0      8,331      r17_vt_swap.rst
r18    d292b71       8           sign-off   +9.3      0.0       +6.3       0       0      8,323      r18_clean_rebuild.rst
r20    d292b71       8           placement  +1.1      0.0       -          -       -      -          r20_renumbered.rst
r20    d292b71       8           tree       -31.9     -1.09     +2.4       -       -      -          r20_renumbered.rst
r20    d292b71       8           glob. rt.  -55.2     -0.54     +5.0       0       -      -          r20_renumbered.rst
r20    d292b71       8           routed     -32.7     -0.1      -4.9       0       0      -          r20_renumbered.rst
r20    d292b71       8           sign-off   +9.2      0.0       +6.2       0       0      8,330      r20_renumbered.rst
r21    d02f63c       8           placement  -1.7      -0.003    -          -       -      -          r21_port_fixes.rst
r21    d02f63c       8           tree       -94.2     -12.1     +5.0       -       -      -          r21_port_fixes.rst
r21    d02f63c       8           glob. rt.  -103.2    -12.3     +5.0       0       -      -          r21_port_fixes.rst
r21    d02f63c       8           routed     -113.4    -8.8      +0.3       0       0      -          r21_port_fixes.rst
r21    d02f63c       8           sign-off   -45.5     -0.186    +4.9       0       0      8,415      r21_port_fixes.rst
r22a   d02f63c       8           sign-off   -12.0     -0.165    -11.5      0       0      8,411      r22_eco_repairs.rst
r22b   d02f63c       8           sign-off   -24.8     -0.666    -1.4       0       0      8,421      r22_eco_repairs.rst
r23    7ca92b1       8           placement  -0.4      -0.001    -          -       -      -          r23_fetch_repairs.rst
r23    7ca92b1       8           tree       -43.1     -0.755    +4.0       -       -      -          r23_fetch_repairs.rst
r23    7ca92b1       8           glob. rt.  -54.0     -0.132    +5.0       0       -      -          r23_fetch_repairs.rst
r23    7ca92b1       8           routed     -27.8     -0.1      -8.9       0       0      -          r23_fetch_repairs.rst
r23a   7ca92b1       8           sign-off   +11.3     0.0       -4.3       0       0      8,492      r23_fetch_repairs.rst
r23b   7ca92b1       8           sign-off   +12.0     0.0       +3.2       0       0      8,494      r23_fetch_repairs.rst
r24    27d545d       8           placement  +2.5      0.0       -          -       -      -          r24_direction_repairs.rst
r24    27d545d       8           tree       -56.2     -2.772    +5.0       -       -      -          r24_direction_repairs.rst
r24    27d545d       8           glob. rt.  -42.0     -0.338    +5.0       0       -      -          r24_direction_repairs.rst
r24    27d545d       8           routed     -49.5     -1.4      -4.2       0       0      -          r24_direction_repairs.rst
r24    27d545d       8           sign-off   -12.3     -0.071    +5.0       0       0      8,762      r24_direction_repairs.rst
=====  ============  ==========  =========  ========  ========  =========  ======  =====  =========  ==============================
