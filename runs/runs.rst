Runs
====

===================  =============  ========  ========  =========  ========  =====  ===========
run                  stage reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    cell area
===================  =============  ========  ========  =========  ========  =====  ===========
first_placement      placement      0.00      0.00      --         --        --     tile 286,880 um2
                                    -0.96     -1.56                                    top 655,504 um2
tile_clock_skew      clock tree     -0.06     --        +0.07      --        --     307,602 um2
tile_channel_mouths  global route   -0.025    -0.1      +0.08      1,385     --     309,141 um2
tile_corridor        GDS            +0.01     0.0       +0.02      0         0      307,915 um2
top_clock_spine      GDS            +0.140    0.0       +0.082     9         0      top 720,634 um2
tile_signoff_first   sign-off       -0.482    -29.09    -0.075     0         0      312,579 um2
top_signoff_first    sign-off       +0.139    0.0       +0.052     --        0      726,930 um2
tile_late_derate     GDS            -0.04     -0.05     --         18        0      307,915 um2
top_scan_chains      GDS            +0.18     0.0       --         5         0      top 723,458 um2
tile_signoff_second  sign-off       -0.497    -5.92     -0.039     --        0      312,256 um2
top_signoff_second   sign-off       +0.005    0.0       +0.016     --        0      --
rc_correlation       analysis       --        --        --         --        --     --
equivalence_top      proof          --        --        --         --        --     --
tile_floorplan       GDS            +0.019    0.0       +0.077     31        0      315,252 um2
tile_signoff_third   sign-off       +0.088    0.0       +0.078     --        0      315,250 um2
top_floorplan        GDS            +0.326    0.0       +0.067     36        0      --
top_signoff_third    sign-off       +0.313    0.0       +0.131     --        0      748,014 um2
top_power_grid       GDS            +0.342    0.0       +0.064     42        0      --
top_signoff_fourth   sign-off       +0.256    0.0       +0.130     --        0      751,454 um2
top_gate_trim        GDS            +0.476    0.0       +0.054     32        0      --
top_outline_aspect   GDS            +0.272    0.0       +0.077     45        0      --
top_signoff_fifth    sign-off       +0.314    0.0       +0.123     --        0      746,976 um2
top_signoff_sixth    sign-off       +0.314    0.0       +0.123     --        0      746,976 um2
top_drc_extra        DRC            --        --        --         --        0      --
release_1_0          sign-off       +0.088    0.0       +0.078     --        0      tile 315,250 um2
                                    +0.314    0.0       +0.123                          top 746,976 um2
tile_density         DRC            --        --        --         --        11     --
power_corners        power          --        --        --         --        --     --
eco1                 GDS (ECO)      +0.39     0.0       +0.12      --        0      --
eco1_signoff         sign-off       +0.348    0.0       +0.132     --        0      760,067 um2
signoff_clean_1_1    sign-off       +0.088    0.0       +0.078     --        0      tile 315,250 um2
                                    +0.314    0.0       +0.123                          top 746,976 um2
                                    +0.348    0.0       +0.132                          ECO 760,067 um2
eco1_signoff_second  sign-off       +0.348    0.0       +0.132     --        0      760,067 um2
spares               GDS (spares)   +0.316    0.0       +0.079     --        0      --
spares_signoff       sign-off       +0.088    0.0       +0.080     --        0      tile 322,546 um2
signoff_clean_1_2    sign-off       +0.088    0.0       +0.078     --        0      tile 315,250 um2
                                    +0.314    0.0       +0.123                          top 746,976 um2
                                    +0.348    0.0       +0.132                          ECO 760,067 um2
                                    +0.088    0.0       +0.080                          tile 322,546 um2
                                    +0.347    0.0       +0.132                          top 780,490 um2
antenna_strict       antenna        --        --        --         --        0      --
density_rv8          analysis       --        --        --         --        --     --
eco2_stage_first     GDS (ECO 2)    --        --        --         --        0      --
eco2_first           sign-off       +0.347    0.0       +0.132     --        0      780,490 um2
eco2_top_metal4      detailed rt.   --        --        --         --        12227  --
eco2_layout          sign-off       +0.347    0.0       +0.132     --        0      780,490 um2
vsc_top_eco2         sign-off       +0.347    0.0       +0.132     --        0      780,490 um2
eco2_checks          flat timing    +0.316    0.0       +0.079     --        --     --
signoff_clean_1_3    sign-off       +0.088    0.0       +0.078     --        0      tile 315,250 um2
                                    +0.314    0.0       +0.123                          top 746,976 um2
                                    +0.348    0.0       +0.132                          ECO 760,067 um2
                                    +0.088    0.0       +0.080                          tile 322,546 um2
                                    +0.347    0.0       +0.132                          top 780,490 um2
                                    +0.347    0.0       +0.132                          ECO 2 780,490 um2
eco2_metal4          GDS (ECO 2)    --        --        --         --        0      --
eco2_metal4_signoff  sign-off       +0.347    0.0       +0.132     --        0      780,490 um2
eco2_checks_metal4   flat timing    +0.316    0.0       +0.079     --        --     --
signoff_clean_1_3b   sign-off       +0.088    0.0       +0.078     --        0      tile 315,250 um2
                                    +0.314    0.0       +0.123                          top 746,976 um2
                                    +0.348    0.0       +0.132                          ECO 760,067 um2
                                    +0.088    0.0       +0.080                          tile 322,546 um2
                                    +0.347    0.0       +0.132                          top 780,490 um2
                                    +0.347    0.0       +0.132                          ECO 2 780,490 um2
eco2_resets          checks         --        --        --         --        --     --
fill_density         density        --        --        --         --        0      --
fill_change          fill           --        --        --         --        --     --
vsc_tile_fill        sign-off       +0.088    0.0       +0.080     --        0      tile 322,546 um2
vsc_top_fill         sign-off       +0.347    0.0       +0.132     --        0      top 780,490 um2
fill_timing          timing, fill   +0.067    --        +0.084     --        --     tile
                                    +0.287              +0.132                          top
fill_flat_timing     flat timing    +0.258    --        +0.085     --        --     --
eco3_stage_first     GDS (ECO 3)    --        --        --         --        0      --
eco3_try4            sign-off       +0.254    0.0       +0.132     --        --     --
eco3_stage_fourth    GDS (ECO 3)    +0.254    0.0       +0.132     --        0      --
eco3_stage           GDS (ECO 3)    --        --        --         --        0      --
eco3_checks          checks         +0.316    0.0       +0.079     --        --     --
vsc_top_eco3         sign-off       +0.347    0.0       +0.132     --        0      top 780,490 um2
top_eco3_drc_extra   DRC            --        --        --         --        0      --
signoff_clean_1_5    sign-off       +0.088    0.0       +0.078     --        0      tile 315,250 um2
                                    +0.314    0.0       +0.123                          top 746,976 um2
                                    +0.348    0.0       +0.132                          ECO 760,067 um2
                                    +0.088    0.0       +0.080                          tile 322,546 um2
                                    +0.347    0.0       +0.132                          top 780,490 um2
                                    +0.347    0.0       +0.132                          ECO 2 780,490 um2
                                    +0.088    0.0       +0.080                          filled tile 322,546 um2
                                    +0.347    0.0       +0.132                          filled top 780,490 um2
                                    +0.347    0.0       +0.132                          ECO 3 780,490 um2
eco4_stage_first     GDS (ECO 4)    --        --        --         --        0      --
eco4_stage_second    GDS (ECO 4)    +0.347    0.0       +0.132     --        0      --
eco4_stage           GDS (ECO 4)    --        --        --         --        0      --
crossing_sim         simulation     --        --        --         --        --     --
top_eco4_drc_extra   DRC            --        --        --         --        0      --
signoff_clean_1_6    sign-off       +0.088    0.0       +0.080     --        0      filled tile 322,546 um2
                                    +0.347    0.0       +0.132                          ECO 4 780,490 um2
eco4_checks          checks         +0.316    0.0       +0.079     --        --     --
signoff_eco4         sign-off       +0.347    0.0       +0.132     --        0      top 780,490 um2
===================  =============  ========  ========  =========  ========  =====  ===========

Slacks are those of the repair after the clock tree, on placement parasitics, at both
corners, except for a run that reached the GDS, whose slacks are the final report's on
extracted wires. Overflow is the global router's total congestion, and DRC the detailed
router's count. Cell area is the placer's movable area after the tree, SRAMs aside. Sign-off
reads tile_corridor at -0.48 ns of setup and -0.075 ns of hold, on its own RC corners. The
tries that led from tile_corridor to tile_late_derate are in tile_closure_tries, the top's
scan chains and its layouts with the new tile in top_scan_chains, and flat timing of both
levels in flat_timing_first. From tile_floorplan on, the tile has no logic column and its
slacks at the GDS are those of the repair on the routed database, which extracts as
sign-off does; rc_correlation fitted the flow's wire parasitics to sign-off's extraction,
and gds_rebuild shows that a rebuilt GDS is byte for byte the same. The slacks of
top_floorplan, top_power_grid, top_gate_trim and top_outline_aspect are those of flat timing across both levels. ``runs/signoff.csv`` is written
by the sign-off command (``signoff run ... --record``) after a whole run that is SIGNOFF PASS. The slacks of
spares are those of flat timing of the top and tile of release 1.2 (``runs/spares.rst``);
signoff_clean_1_1 is ``make signoff`` from a fresh clone of release 1.1
(``runs/signoff_clean_1_1.rst``), signoff_clean_1_2 the same from a fresh clone of release
1.2 with all five configurations (``runs/signoff_clean_1_2.rst``), spares_signoff the tile's
sign-off of 1.2 in the development build (the top's log of that run was lost, see
``runs/spares.rst``), antenna_strict the antenna probe of release 1.2's GDS
(``runs/antenna_strict.rst``), and eco1_signoff_second the ECO top's sign-off with the
threshold's edge cases (``runs/eco1.rst``). density_rv8 measured the placement density of
each part (``runs/density_rv8.rst``). The eco2 runs are the ECO 2 stage and its sign-off runs
(``runs/eco2.rst``): eco2_first failed equivalence, frozen and goals, eco2_top_metal4 is the
stage with Metal4 as the top routing layer, which did not close, eco2_layout passed every
check but the function checks, and vsc_top_eco2 is the development build's whole sign-off
(SIGNOFF PASS, 31 checks). eco2_checks is the flat timing of the top of release 1.3 with the
tile of release 1.2 (``doc/verification.rst``, section Release 1.3). eco2_metal4 is the
stage as it stands, which keeps the wires of nets that only gain pins and the changed nets on
Metal2 to Metal4, so that seven masks change where the first layout changed nine;
eco2_metal4_signoff is its whole sign-off (SIGNOFF PASS, 31 checks, recorded) and
eco2_checks_metal4 its flat timing. signoff_clean_1_3 was run on the first layout of
release 1.3, and signoff_clean_1_3b is ``make signoff`` from a fresh clone of release 1.3 as
it stands (``runs/signoff_clean_1_3b.rst``). eco2_resets runs the four-state check of release 1.3 with
one reset at a time and adds the commit written as ``COMMIT_BUSY`` falls, both resets low
together and a second seed to the ``commit_done`` run (``runs/eco2_resets.rst``).
fill_density is the kit's density deck on the released and filled streams of both levels,
fill_change a small change filled again, and vsc_tile_fill and vsc_top_fill the sign-offs of
release 1.4 (`Fill of release 1.4 <../runs/fill.rst>`__). fill_timing and fill_flat_timing
time both levels with their fill grounded (`Timing with fill <../runs/fill_timing.rst>`__).
The eco3 runs are the ECO 3 stage, its partial sign-offs and its checks (`ECO 3 stage, fill
and sign-off <../runs/eco3.rst>`__): eco3_stage_first changed Metal5 and Via4 on five nets,
eco3_try4 is a partial sign-off of the second stage, eco3_stage_fourth had its new select path
as the top's worst, eco3_stage is the stage as it stands, eco3_checks the own checks of
release 1.5 on it (flat timing slacks), and vsc_top_eco3 its whole sign-off (SIGNOFF PASS, 31
checks, recorded). top_eco3_drc_extra is the top's DRC of release 1.5 with the kit's extra
rules (``runs/top_eco3_drc_extra.rst``). signoff_clean_1_5 is ``make signoff`` from a fresh
clone of release 1.5 with all nine configurations (``runs/signoff_clean_1_5.rst``).
The eco4 runs are the ECO 4 stage, its checks and its sign-off (`ECO 4 stage, fill and
sign-off <../runs/eco4.rst>`__): eco4_stage_first lost the Metal5 wires of the tilt
crossing's ``busy`` net, eco4_stage_second was signed off before a review found takes after
the end in a short core reset (its slacks are that sign-off's), eco4_stage is the stage as it
stands, crossing_sim the bench of the crossing on releases 1.5 and 1.6, eco4_checks the own
checks of release 1.6 on the stage (flat timing slacks), and signoff_eco4 its whole sign-off
(SIGNOFF PASS, 31 checks, recorded). top_eco4_drc_extra is the top's DRC of release 1.6 with
the kit's extra rules (``runs/top_eco4_drc_extra.rst``). signoff_clean_1_6 is release 1.6's
two configurations from a fresh clone after CI (``runs/signoff_clean_1_6.rst``).

