Runs
====

===================  =============  ========  ========  =========  ========  =====  ===========
run                  stage reached  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    cell area
===================  =============  ========  ========  =========  ========  =====  ===========
first_placement      placement      0.00      0.00      --         --        --     tile 286,880 um2
                                    -0.96     -1.56                                    top 655,504 um2
tile_clock_skew      clock tree     -0.06     --        +0.07      --        --     307,602 um2
tile_channel_mouths  global route   -0.025    -0.1      +0.08      1,385     --     309,141 um2
===================  =============  ========  ========  =========  ========  =====  ===========

Slacks are those of the repair after the clock tree, on placement parasitics, at both
corners. Overflow is the global router's total congestion. Cell area is the placer's
movable area after the tree, SRAMs aside.
