Run P01: plane floorplan and power grid with stand-in partitions
================================================================

The plane's floorplan and grid were built on four threads from a netlist of the working tree's top level
and a generated partition abstract: a LEF of the partition's size with link pins on the south edge, the
other pins on the north edge, ``core_clk`` in the middle of it and M5 supply straps, and a Liberty view that
fills the partition's own share of every budget. Neither is kept.

The first grid put M8 and M9 straps in one core grid with the M1/M2 rails. pdngen stopped with PDN-0179: it
took every band of rails between two M8 straps for an unjoined channel, although the rails were joined to M9
by stacks::

    [WARNING PDN-0178] Remaining channel (0.0000, 97.7310) - (495.0720, 102.0690) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

Building M8 first and the M2-M9 stacks in a second pass over the existing wires obstructed 5,638 of the
stacks. The grid now has M9 over the whole L, stacked onto the rails, and M8 only over the partitions in
their macro grid, where it joins their M5 straps to M9.

The first drop estimate (typical corner, 0.1 activity, 85 mW, bumps on a 50 um grid for each net) found the
rails of the top band row under the notch cut off from M9, because the straps stop 1 um short of the notch's
blockage and those rails lay above their ends:

================================ ============= =============
Figure                           before        after
================================ ============= =============
rows kept clear under the notch  1             5
VDD drop                         68.5%         1.00%
VSS drop                         90.7%         0.79%
================================ ============= =============

Not checked: DRC of the via stacks, and current density.
