Top DRC of release 1.6 with the kit's extra rules
=================================================

``make drc-extra-eco4`` runs the sign-off command's DRC alone, with the kit's extra rules, on
the filled top of release 1.6 (stream ``dd058a5fdaba2931c74f9e5aea0ac69b``), as
``drc-extra-eco3`` did for release 1.5 (``runs/top_eco3_drc_extra.rst``). It copies
``signoff/vsc_top_eco4.toml`` into ``build/tmp/vsc_top_eco4_extra.toml`` with
``extra_rules = true`` and ``patience = 6`` as its only changes:

::

    signoff run build/tmp/vsc_top_eco4_extra.toml --only drc -j 2 --out build/signoff/top_eco4_drc_extra

Result
------

::

    PASS  drc          3 of 3 items passed, 3516 s
            note: black boxes, not checked inside: vsc_tile (passed in build/signoff/vsc_tile_fill/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

The deck item reads ``ran 862 KLayout rules, density``, with 0 violations. The run took
longer than that of release 1.5 (2,044 s) because it ran beside the top's whole sign-off on
two cores. A first run on an earlier form of the stage was stopped when that stage was
replaced and is not counted.
