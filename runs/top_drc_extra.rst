Top DRC with the kit's extra rules
==================================

Sign-off leaves the kit's extra rules out of the top's DRC (``[decks] extra_rules = false``
in ``signoff/vsc_top.toml``, since they run on one core and take over an hour at this size).
One whole DRC of the top with them was started on the layout of ``top_power_grid``, from a
copy of the configuration with ``extra_rules = true`` kept in the build folder:

::

    signoff run build/tmp/vsc_top_extra.toml --only drc -j 2 --out build/signoff/top_drc_extra

It started at 02:02 and was still running the kit's maximal deck 95 minutes later, when the
work stopped. It gave no result: the top's DRC with the extra rules is not checked. The main
rules (590) pass in ``top_signoff_fourth``, and the tile passed its 862 rules, extra ones
included, in ``tile_signoff_third``.
