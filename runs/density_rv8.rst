Placement density of the released layouts
=========================================

Run ``density_rv8`` (review finding RV-8). The tile's 61.1% (62.5% with spares) is cell
area over the core less the SRAMs, and so counts the corridors, the gaps between SRAM pairs
and the halos, none of which holds rows. It does not show that the southern part is full.
This run measures the placement density of each part of both levels on the routed DEFs of
the releases, with no change to any layout:

::

    make density

which runs ``flow/scripts/density.py`` once per level and release and writes
``build/density/vsc_tile_1_0.txt``, ``vsc_tile_1_2.txt``, ``vsc_top_1_0.txt``,
``vsc_top_1_1.txt`` and ``vsc_top_1_2.txt``. The five runs took 15 s together, one thread.
Release 1.1 has no tile of its own (its tiles are those of 1.0). The DEFs are those in the
build folder beside GDS files with the released checksums:

=========  =======  ====================================  ========
level      release  GDS md5                               commit
=========  =======  ====================================  ========
tile       1.0      ``bb5966fae9176eb2710a7a29f523e690``  5286a69
top        1.0      ``7649fae214a235b34cb756679f63a24d``  5286a69
top        1.1      ``811e015a1a0bdc62d087815a4107a6e7``  077b0af
tile       1.2      ``658867d6672991fa013dbc3faff8b016``  f1b2c2e
top        1.2      ``73e862fbc9a12962179fa3fa0f504a44``  f1b2c2e
=========  =======  ====================================  ========

The script reads the DEF's rows, components, placement blockages and regions, and the kit's
LEF for cell and site sizes. A cell counts as used unless it is fill, decap or an antenna
diode (LEF class ``CORE SPACER`` or ``CORE ANTENNACELL``, or a name in ``FILL_CELLS``). Sites
under a hard placement blockage or in a macro's halo are taken out of the open rows. Each
report also gives the utilization as the floorplan check counts it, and that figure agrees
with the check (tile 61.1% and 62.5%, top region 71.1%, 72.3% and 74.3%). Excerpt of the
tile of release 1.2:

::

    part                     rows      sites   blocked       used   spares   antenna   decap      fill      free   fenced   density   runs>=9   largest  unfenced
    southern part              76     135950         0     135338        0       282       0       330       330        0     99.5%         3        15        15
    channel 2                  18      29430         0      17206     1407         0       0     12224     12224     9937     58.5%       318       253       253
    channel 1                  14      22890         0      13380     1407         0       0      9510      9510     7575     58.5%       206       248       248
    channel 0                  14      22890         0      11564     1206         0       0     11326     11326     7801     50.5%       259       302       265

    all parts: 177488 of 211160 open sites used (84.1%), 33390 free
    utilization as the floorplan check counts it: 62.5%
    cells off every row: 0; cells on blocked sites: 0; unplaced components: 0

No site is blocked in any part, since the flow cuts the rows at the halos and the only
placement blockages (the top's tile channels) lie where no rows stand. No cell lies off the
rows or on a blocked site.

=============  ============  ============  ============  ============  ============
part           density 1.0   density 1.2   free 1.0      free 1.2      largest run
                                                                       1.0 / 1.2
=============  ============  ============  ============  ============  ============
southern part  99.5%         99.5%         330           330           15 / 15
channel 0      45.3%         50.5%         12,532        11,326        1,635 / 302
channel 1      52.3%         58.5%         10,917        9,510         1,635 / 248
channel 2      53.7%         58.5%         13,631        12,224        1,635 / 253
tile rows      82.2%         84.1%         37,410        33,390        1,635 / 302
top region     73.4%         76.7%         147,555       129,084       879 / 868
clock strip    0.8%          0.8%          44,779        44,779        7,525 / 7,525
end channel    4.3%          4.3%          6,314         6,314         21 / 21
=============  ============  ============  ============  ============  ============

The top region of release 1.1 is at 74.7% with 140,340 free sites and a largest run of
879. The southern part's 330 free sites are the 330 that the spares stage found, in gaps of
one to fifteen sites, three of them long enough for an ``sg13g2_dlygate4sd3_1`` (9 sites).
The spares of release 1.2 changed only the channels and the top region.

The script fails with a message and exit code 1 on a DEF that it cannot read and on a part
that it cannot find. ``make density-bad`` cuts the tile's DEF of release 1.0 at its
``END COMPONENTS`` and, in a second copy, drops the six SRAMs:

::

    density: FAIL build/density/bad/cut.def is no DEF that can be read (units, die area, design or components missing)
    density: FAIL build/density/bad/no_srams.def: no sram stack found (0 beam store srams)
    density-bad: both bad layouts fail

A missing file and a tile DEF given as the top also exit 1 (``cannot read``, ``holds
design vsc_tile, not vsc_top``).

What this run does not measure: whether a free run is a legal place for a given cell
(pin access, the rails' via stacks, the straps above, edge spacing), the routing room over
it, or the timing of a fix placed there. A region counts as fenced only in the rows that it
covers in full, so the partly covered rows at the edges of the pin strips count as open.
Soft and partial blockages would count as open rows, and neither level has any. The parts'
margins, corridors, halos and fill list are read from each level's ``config.mk`` as it
stands, with the same values as at release 1.0 (commit 5286a69). No layout of release 1.3
was measured. ``make density`` is not part of CI or sign-off.
