top_pdn_1
=========

The first power grid of the top (``make top-pdn``), built on a stand-in netlist that has the top's ports,
partition instances and memories, before the RTL was complete. The grid had M1 and M2 rails, M5 and M6 straps
in the strips and channels, and the M8 and M9 mesh joined straight to the partitions' M6 supply pins.

pdngen could not close the grid::

   [WARNING PDN-0178] Remaining channel (390.0320, 23.7210) - (441.9360, 66.2490) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (61.4480, 7.1370) - (441.9360, 23.7210) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every strip and channel between the partitions was left as an unrepaired M6 channel. pdngen joins a grid to
the layer above only through straps that cross it, and nothing crossed M6 below the M8 mesh, so the M6 straps
between partitions were not tied to the mesh and the partitions' M6 pins had no layer to meet.

The fix adds M7 straps (0.544 um at a 10 um pitch) between M6 and M8, joins M6 to M7 with a via pitch of
78 nm (the kit's via spacing rule) and M8 to M9 with 114 nm, and connects the partitions' M6 pins to M7 in a
grid of their own. Two variants were built from the same floorplan, side by side:

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - no M8 and M9, partitions joined by nothing
     - PDN-0233, the partition grids hold no shapes
   * - M7 straps, partitions joined M6 to M7
     - grid built, check_power_grid clean on VDD and VSS

The second is ``flow/rcc_top/pdn.tcl``. Not checked yet: static IR drop and the via spacing at sign-off.
