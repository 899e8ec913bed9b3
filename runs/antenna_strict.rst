Antenna check without diode credit (release 1.2)
=================================================

Run ``antenna_strict``. The sign-off command's antenna check reads the router's own
antenna model, and the kit's antenna deck lets a net pass once any diode lies on it. The
block's top puts an ``sg13g2_antennanp`` beside each tile input that a top cell drives and
beside each top gate that a tile drives (``runs/top_clock_spine.rst``), since the tile's
abstract carries no antenna areas for the top's router. Release 1.0 never ran a stricter
deck (that record says so).

This run used a scratch copy of the kit's antenna deck, changed in three places: for each
layer, a gate's ratio counts as 0 only where the net as evaluated for that layer holds
more than 0.16 um2 of contacted diffusion, and every other gate is judged against the
ratios without a protection diode (Ant.b, Ant.d). The kit's deck instead gives a net the
ratios with a diode once any diffusion lies anywhere on it, a driver joined only through a
higher metal too. It ran in KLayout's batch mode on the GDS files of release 1.2 as
``make signoff`` from a fresh clone of commit ``f1b2c2e`` built them:

=====================================  ====================================  ==============
input                                  GDS md5                               items
=====================================  ====================================  ==============
tile of release 1.2                    ``658867d6672991fa013dbc3faff8b016``  0 in 31 rules
top of release 1.2, tiles merged in    ``73e862fbc9a12962179fa3fa0f504a44``  0 in 31 rules
bad input: one gate under a 100 x      --                                    7 (Ant.b on
100 um Metal1 plate, no diode                                                each metal)
=====================================  ====================================  ==============

The tile took 3 minutes and the top 12 minutes, one thread each. The bad input shows that
the copy flags a gate whose metal area is far over its ratio; no input near the limit of
200 was tried. The deck copy is not part of the project, and this run is not repeated by
``make``: it is a one-time probe of release 1.2, since releases 1.0 and 1.1 differ from it
only by the spare clusters, whose nets join tie cells over a few micrometres. The GDS files
of releases 1.0 and 1.1 were not run through it.
