Bus plan
========

The top drives three buses and a control group through the four tiles. Each bus has one
station (a register stage) per tile, so the top reaches a far tile by feeding through
the nearer ones. This page fixes the tile's ports and the field layout of each bus.
Layers and tracks are in the section Tracks.

Tile ports
----------

=================================  ====  ===================================================
port                               dir   function
=================================  ====  ===================================================
``clk``                            in    core clock, middle of the south edge
``west_bw_valid``                  in    beam write from the west
``west_bw_mask[3:0]``              in    tiles that keep the beam
``west_bw_slot[1:0]``              in    frame slot 0 to 2
``west_bw_beam[5:0]``              in    global beam 0 to 59
``west_bw_word[4:0]``              in    word within the beam
``west_bw_data[63:0]``             in    eight samples
``east_bw_*``                      out   the same fields from this tile's station
``west_sd_valid``                  in    segment dispatch from the west
``west_sd_cmd``                    in    0 segment, 1 frame update
``west_sd_tile[1:0]``              in    target tile of a segment
``west_sd_payload[45:0]``          in    segment or frame update fields
``east_sd_*``                      out   the same fields from this tile's station
``east_vr_valid``                  in    voxel result from the east
``east_vr_mask[7:0]``              in    byte mask
``east_vr_data[63:0]``             in    voxel word
``west_vr_*``                      out   the same fields from this tile's station
``west_ctl_index[1:0]``            in    tile position, 0 at the west end
``east_ctl_index[1:0]``            out   ``west_ctl_index + 1``
``west_ctl_rst_n``                 in    functional reset from the west station
``east_ctl_rst_n``                 out   the same from this tile's station
``west_scan_en``                   in    scan enable feedthrough (not registered)
``east_scan_en``                   out
``west_scan_mode``                 in    scan mode feedthrough (not registered)
``east_scan_mode``                 out
``west_scan_rst_n``                in    test reset feedthrough (not registered)
``east_scan_rst_n``                out
``west_scan_in[3:0]``              in    scan chains from the west
``east_scan_out[3:0]``             out   scan chains to the east
``east_scan_ret[3:0]``             in    returning chains from the east
``west_scan_ret[3:0]``             out   returning chains to the west
=================================  ====  ===================================================

The tile's own reset is ``west_scan_rst_n`` in scan mode and its ``ctl_rst_n`` station
otherwise. In the RTL the chain outputs are tied low and the return path is a wire;
the scan flow stitches the chains after placement.

Fields
------

Segment payload (``sd_cmd`` = 0):

======  ==========  ==========================================
bits    field       meaning
======  ==========  ==========================================
15:0    ``b0``      beam coordinate of voxel ``v0``, Q6.10
31:16   ``r``       range coordinate, Q8.8 (``ri``, ``rf``)
39:32   ``f``       frame fraction
42:40   ``v0``      first voxel in the word
45:43   ``nm1``     voxel count minus one
======  ==========  ==========================================

Frame update payload (``sd_cmd`` = 1), taken by every tile:

======  ==========  ==========================================
bits    field       meaning
======  ==========  ==========================================
1:0     ``slot_a``  frame slot of the older fan
3:2     ``slot_b``  frame slot of the newer fan
13:4    ``db``      beam step per voxel, Q0.10
45:14   --          zero
======  ==========  ==========================================

A segment uses the frame update that preceded it on the bus; it latches the slots and
``db`` when its reads start, so a later update never changes it.

=====  =====  ======  ===================================================
bus    dir    width   fields
=====  =====  ======  ===================================================
bw     east   82      valid, mask 4, slot 2, beam 6, word 5, data 64
sd     east   50      valid, cmd, tile 2, payload 46
vr     west   73      valid, mask 8, data 64
ctl    east   3       index 2 (a constant per site), reset 1
scan   both   11      scan_en, scan_mode, scan_rst_n, 4 chains out, 4 back
=====  =====  ======  ===================================================

Tracks
------

Every bus crosses the tile on Metal5 through the southern part, where the stations stand
(:doc:`floorplan`). Each west pin lies on the same track as its east partner, so the
10.08 um channel between two tiles holds straight wires, and the top's stations meet
``u_tile_0``'s west pins on the same tracks. The partner of ``west_scan_in[n]`` is
``east_scan_out[n]``; every other west pin pairs with the east pin of the same name.

Pins are 1.0 x 0.2 um, one on each Metal5 track (0.42 um apart). The core grid joins the
cells' Metal1 rails to TopMetal1 through via stacks at every row edge, so each row of
3.78 um takes six pins, from 0.84 to 2.94 um above its lower edge, and none within
0.42 um of a rail. The buses fill the rows from the second row under the stack's halo
downward, in the field order of the table in section Fields and in rising bit order, and
each bus starts in a fresh row. The 219 pins a side take 38 rows (143.6 um). With the halo,
the first row and the clock pin's rows the southern part is at least 170.1 um tall.

``clk`` is on Metal4 in the middle of the south edge, on the nearest Metal4 track.
