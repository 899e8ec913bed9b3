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

Every bus crosses the tile on Metal5 over the SRAM stack, between the Metal5 straps of the
SRAMs' grid (:doc:`floorplan`). Each west pin lies on the same track as its east partner,
so the 20.16 um channel between two tiles holds straight wires, and the top's stations
meet ``u_tile_0``'s west pins on the same tracks. The partner of ``west_scan_in[n]`` is
``east_scan_out[n]``; every other west pin pairs with the east pin of the same name.

Pins are 0.84 um apart (every other Metal5 track), 1.0 x 0.2 um, and stay at least one
pin pitch from a strap. A bus fills the free bands over the SRAMs from the north edge
down, in the field order of the table in section Fields and in rising bit order, and the
next bus starts in a fresh band. Distances are measured down from the tile's north edge,
which the SRAM stack keeps fixed whatever the tile's height.

=====  ======  ============================================  ====================
bus    pins    bands (um below the north edge)               over
=====  ======  ============================================  ====================
bw     82      4.62-23.94, 32.76-52.08, 60.48-80.64,         ``u_beam_s0_odd``
               88.62-95.34
sd     50      199.08-218.40, 226.80-246.96, 254.94          ``u_beam_s0_even``
vr     73      283.08-302.40, 325.50-344.82, 353.22-373.38   ``u_beam_s0_even``,
                                                             ``u_beam_s1_odd``
ctl    3       381.36-383.04                                 ``u_beam_s1_odd``
scan   11      409.50-417.90                                 ``u_beam_s1_odd``
=====  ======  ============================================  ====================

``clk`` is on Metal4 in the middle of the south edge, on the nearest Metal4 track.
