Top DRC of release 1.5 with the kit's extra rules
=================================================

The top's sign-off leaves the kit's extra DRC rules out (``[decks] extra_rules = false``), as
the sign-off command allows above 10,000 cells. Most of the fill rules stand in the extra deck
alone: least filler width, filler-to-filler space, space to TRANS, the GatPoly end cap, and
the TopMetal1 and TopMetal2 filler rules (``TM1Fil.a``, ``.b``, ``.d``, ``TM2Fil.a``, ``.b``,
``.d``). Until this run the only top DRC with them was of release 1.0, which has no fill, so
the TopMetal2 fill of the top had never been checked against its filler rules.

``make drc-extra-eco3`` copies ``signoff/vsc_top_eco3.toml`` into
``build/tmp/vsc_top_eco3_extra.toml`` with ``extra_rules = true`` and ``patience = 6`` as its
only changes, and runs the sign-off command's DRC alone on the filled top of release 1.5
(stream ``1610849642996b45e40a4b97f2782540``), with the filled tile of release 1.4 as a black
box that passed its own DRC with the extra rules (``vsc_tile_fill``):

::

    signoff run build/tmp/vsc_top_eco3_extra.toml --only drc -j 3 --out build/signoff/top_eco3_drc_extra

Result
------

::

    PASS  drc          3 of 3 items passed, 2044 s
            note: black boxes, not checked inside: vsc_tile (passed in build/signoff/vsc_tile_fill/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

The deck item reads ``ran 862 KLayout rules, density``, with 0 violations. The extra deck ran
in six parts beside the main, front-end, well and density decks; its 292 rules each reported
0 errors, the filler rules among them:

=====================================================  ======
rules                                                  errors
=====================================================  ======
``AFil.a``, ``AFil.a1``, ``AFil.b``, ``AFil.i``        0
``GFil.a``, ``GFil.b``, ``GFil.c``, ``GFil.f``,        0
``GFil.j``
``M1Fil`` to ``M5Fil``: ``.a1``, ``.b``, ``.d``        0
``TM1Fil.a``, ``TM1Fil.b``, ``TM1Fil.d``               0
``TM2Fil.a``, ``TM2Fil.b``, ``TM2Fil.d``               0
=====================================================  ======

The longest part took 926 s and the density deck 827 s. The fill stage's own width, space and
notch rules therefore hold at the kit's own filler rules on both levels, and no mend of the
fill was needed. The inside of the tile is checked by the tile's sign-off with the extra rules
(``vsc_tile_fill``), and the SRAMs are the kit's.

Two earlier runs of the target, on earlier layouts of the stage, were stopped before they
ended when the layout changed.
