Top DRC with the kit's extra rules
==================================

Sign-off leaves the kit's extra rules out of the top's DRC (``[decks] extra_rules = false``
in ``signoff/vsc_top.toml``), since they run on one core and take over an hour at this size,
and a ``--release`` of over 10,000 cells leaves them out as well. One whole DRC of the top with
them was run from a copy of the configuration kept in the build folder, with
``extra_rules = true`` and ``patience = 6`` as its only changes:

::

    signoff run build/tmp/vsc_top_extra.toml --only drc -j 2 --out build/signoff/top_drc_extra

Attempts
--------

* On the layout of ``top_power_grid``: started at 02:02 and still in
  the kit's maximal deck 95 minutes later, when the work stopped. No result.
* On the layouts of ``top_power_grid`` and ``top_gate_trim``: started again at 03:57. It was
  stopped after about 75 minutes by mistake, together with a trial build of the release. No
  result.
* On the final layout of ``top_outline_aspect`` (top GDS ``7649fae214a235b34cb756679f63a24d``,
  the same bytes as the release build of commit 5286a69): started at 05:21, passed at 07:03.

Result
------

::

    PASS  drc          3 of 3 items passed, 6092 s
            note: black boxes, not checked inside: vsc_tile (passed in build/signoff/vsc_tile/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The run checked the GDS against the database (no shape or cell missing) and ran 862 rules
with no marker. The kit's maximal deck alone took 5,337 s and 4.9 GB and reported 0 errors.
The tile is checked inside only by its own runs, which ran the same 862 rules with no marker
(``tile_signoff_third`` and the release's ``make signoff``). Density was not checked at either level.
