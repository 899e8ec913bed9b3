Hand-off views read back
========================

``make handoff`` (commit a89b5b3, layouts of ``tile_floorplan`` and ``top_power_grid``) writes
for each level the GDS, LEF, netlist, Liberty at the slow, typical and fast corners (each
written in a session of its own), SPEF at sign-off's three RC corners (the flow's extraction
with capacitance scaled by 1.12, 1.0 and 0.88) and an SDC for each mode (``func``, ``shift``)
with numbers and reference pins in place of the sign-off helper's procedures. It then reads
every view back in a fresh session of each corner and mode: the kit's cells and SRAMs, the
tile's LEF and Liberty, the top's netlist with its SPEF and SDC, and after linking the top's
own LEF and Liberty.

================  ==========  ==========  ====================  ====================
mode and corner   setup (ns)  hold (ns)   sign-off (ns)         top's view
================  ==========  ==========  ====================  ====================
func, slow        -0.039      +0.059      setup +0.256          389 pins
func, typical     +0.992      +0.043      --                    389 pins
func, fast        +1.574      +0.008      hold +0.130           389 pins
shift, slow       +10.495     +0.059      --                    389 pins
shift, typical    +12.412     +0.043      --                    389 pins
shift, fast       +13.556     +0.008      --                    389 pins
================  ==========  ==========  ====================  ====================

Every view was read and every session timed the design. The figures do not match sign-off.
The worst setup path of the read-back, from ``vs_rd_data_valid`` into the averager's old-word
queue, starts its 3.6 ns input delay at 4.045 ns, the late arrival of the reference register
``u_averager.merge_data[38]`` with the 5% derate of the SDC, where the block's mean arrival
is 3.742 ns. Sign-off counts the port budgets from the mean arrival midway between early and
late and reads +0.256 ns. A plain timing session that reads the hand-off SDC is therefore
about 0.3 ns stricter on the top's input ports at the slow corner than sign-off, and about
0.12 ns stricter on hold at the fast one. The cause was found in the reference pin's
derated arrival, but no SDC form that reproduces sign-off's reference in a plain session was
found in the time; the integration notes give the mean arrival that the budgets count from.

Not compared: the tile's own views against its sign-off, the shift mode against sign-off
figures (the table's dashes), and the LEF's pin shapes against the GDS.
