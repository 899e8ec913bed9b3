RC correlation
==============

Run ``rc_correlation`` compares the layer resistance and capacitance that the flow's
estimates use with sign-off's extraction of the routed tile of tile_signoff_second. The
platform's values came from a correlation on other designs. Against sign-off's extraction
they carry a tenth of the cut resistance (2 ohm against 20 ohm on Via1 to Via4), half the
Metal5 capacitance, and no corner scale, where sign-off scales capacitance by 1.12 at the
slow corner and 0.88 at the fast one and leaves resistance alone. The long channel paths run
mostly on Metal5, so the estimate read them about 0.37 ns faster than sign-off.

Method
------

Wire length per layer and cut count per via layer were taken for each routed net from
``6_final.def``, and the total resistance and capacitance of the same net from each SPEF.
Both were fitted by least squares over the 9,330 signal nets of 20 um or more, and over the
407 clock nets apart (``flow/scripts/rc_fit.py``). Resistance fits within 0.4 % for nine nets
in ten. Capacitance scatters by 12 % (median) and 39 % (90th percentile) because coupling
depends on the neighbours. The fit is unweighted, so the long nets set it. The flow's own
extraction (``6_final.spef``) uses the same rules file as sign-off and was fitted too.

==========  ================  ================  =================  =================
layer       R flow (ohm/um)   R sign-off        C flow (fF/um)     C sign-off slow /
                                                                   fast (fF/um)
==========  ================  ================  =================  =================
Metal2      2.535             0.435             0.169              0.205 / 0.161
Metal3      1.543             0.440             0.183              0.233 / 0.183
Metal4      0.631             0.439             0.166              0.240 / 0.188
Metal5      0.684             0.440             0.086              0.171 / 0.134
Via1..Via4  2.0 ohm per cut   20.0 ohm per cut  --                 --
signal      2.073             1.203             0.173              0.201 / 0.158
clock       2.486             1.683             0.145              0.162 / 0.127
==========  ================  ================  =================  =================

Metal1 and TopMetal1 carry no routes on the tile and were not fitted. The signal and clock
rows fit total routed length alone, with vias folded into the resistance, for the placement
estimate. Clock nets have about a fifth less capacitance per micron than signal nets. Because
``set_layer_rc`` has no clock form, this shows only in ``set_wire_rc -clock``. The fitted values are in ``flow/scripts/layer_rc.tcl``, per corner.

Timing
------

The routed tile was timed with ``flow/scripts/rc_compare.tcl`` on ``6_final.sdc``, setup at
slow and hold at fast, with four sources of parasitics.

============================  ========  =========  =======  =================================
parasitics                    WNS (ns)  TNS (ns)   failing  worst five (ns)
============================  ========  =========  =======  =================================
setup, platform estimate      -0.130    -0.740     24       -0.130 -0.063 -0.060 -0.054 -0.052
setup, layer_rc.tcl estimate  -0.607    -25.731    195      -0.607 -0.517 -0.481 -0.465 -0.463
setup, sign-off SPEF          -0.498    -6.829     68       -0.498 -0.489 -0.396 -0.243 -0.235
setup, flow's 6_final.spef    -0.037    -0.046     3        -0.037 -0.008 -0.001 +0.004 +0.024
hold, platform estimate       -0.136    -2.260     60       -0.120 -0.099 -0.098 -0.090 -0.082
hold, layer_rc.tcl estimate   -0.066    -0.591     24       -0.066 -0.062 -0.041 -0.040 -0.036
hold, sign-off SPEF           -0.025    -0.121     10       -0.025 -0.024 -0.024 -0.007 -0.006
hold, flow's 6_final.spef     +0.011    0.000      0        +0.011 +0.012 +0.018 +0.022 +0.027
============================  ========  =========  =======  =================================

The worst five are those of the group ``clk``, and the hold WNS of the platform estimate is
a reset pin. On nets over 200 um the new estimate is within 2 % of sign-off's capacitance
and 11 % under its resistance. On nets under 50 um the global-route estimate gives 1.7
times sign-off's capacitance, so the new values now read setup 0.11 ns pessimistic, with
three times the failing ends, where the platform's read it 0.37 ns optimistic. The worst
endpoints are not the same paths in the two.

Not checked
-----------

No layout was placed or routed with the new values, so whether the derate of the routed
repair can go is not known. That repair extracts with the rules file and the LEF's cut
resistance at one corner, and its view (``6_final.spef``) is still 0.46 ns more optimistic
than sign-off. The flow's detailed placement step reads the platform's file whatever
``LAYER_PARASITICS_FILE`` says. Setting the values without ``-corner`` changes how the
estimate treats short nets, and was tried only with a scale on the capacitance.
