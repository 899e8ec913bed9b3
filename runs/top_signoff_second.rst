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
DRC                               clean       not finished
================================  ==========  ===========================

The DRC (main rules, run on the top with the tiles and SRAMs as black boxes) had not
finished 90 minutes after it started, with the two halves of the deck at the contact and
Metal1 rules, when this record was written. It is not counted as passed. On the previous
top layout the main rules passed in 21 minutes (``top_signoff_first``); this run shared
the machine with the tile's whole run and a clean CI run.

The structure check passed with the top's own chains stitched (7 of 7), crossings passed
with chain 7 on ``hclk``, and the tile outputs that drove 311 fF in ``top_signoff_first``
now pass. Open rows: electrical, levels and record, in ``signoff/pending``.
