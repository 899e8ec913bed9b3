Second whole sign-off run of the top
====================================

``signoff run signoff/vsc_top.toml -j 11`` on the routed top of run ``top_scan_chains``,
with the tiles by the views of run ``tile_late_derate``, in both modes at every
corner. The top was rebuilt from the committed files before this run; its final DEF was
identical byte for byte to that of layout 8 in ``runs/top_scan_chains.rst``.

Every check passed but these:

::

    OPEN  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_geometry.u_tilt_rev.u_macro/A_DOUT[14] 65.5 fF (at most 64)
    ERROR lvs          12 of 13 items passed
      error inside/vsc_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The LVS error came from the tile's GDS. Rebuilding the tile had written a new GDS (the
DEF was the same, the file was not), so the tile's earlier whole run no longer covered it.
The tile's whole run was made again on that GDS (``runs/tile_signoff_second.rst``), and
``signoff run signoff/vsc_top.toml --only lvs,levels`` then read:

::

    PASS  lvs          12 of 12 items passed
    OPEN  levels       0 of 1 items passed
      fail vsc_tile: build/signoff/vsc_tile/report.json says OPEN

================================  ==========  ===========================
figure                            limit       measured
================================  ==========  ===========================
setup slack, slow corner          0           +0.005 ns
hold slack, fast corner           0           +0.016 ns
SRAM output load                  64 fF       65.5 fF (one pin)
static IR drop                    1.0%        0.19% (VDD), 0.09% (VSS)
DRC (main rules)                  clean       clean on the second try
================================  ==========  ===========================

The DRC (main rules) failed after 104 minutes:

::

    FAIL  drc          3 of 4 items passed, 6258 s
      fail rule/metal1_pin_Offgrid: 24576 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
           (All features are on a drawing grid of 5 nm)' at (5357.57, 980.78) in vsc_top, ...
    OPEN  levels       0 of 1 items passed
      fail vsc_tile: no run of its own has judged this GDS

The first marker lies inside ``u_tile_3`` (origin 4,466.40, 30.24 um), over its top SRAM
pair, where the top has no cell of its own. When this run started, the tile's report on
disk had judged the tile's previous GDS, so sign-off checked the tile inside instead of
taking it as a black box, as its ``levels`` line says; that is the same cause as the LVS
error above. With the tile's new report in place, ``signoff run signoff/vsc_top.toml --only drc`` took
the tile as a black box again, and every rule passed in 17 minutes:

::

    FAIL  drc          3 of 4 items passed, 1029 s
      fail pending/*: nothing fails under the pending row vsc_top:drc: remove the row
      note: black boxes, not checked inside: vsc_tile (passed in build/signoff/vsc_tile/report.json)
      note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

The only failure was the pending row written for the first result, which has since been
removed. The kit's extra rules and density were not run on the top.

The structure check passed with the top's own chains stitched (7 of 7), crossings passed
with chain 7 on ``hclk``, and the tile outputs that drove 311 fF in ``top_signoff_first``
now pass. Open rows: electrical, levels and record, in ``signoff/pending``.
