Run P02: fences for the plane's strips, centre units and port registers
=======================================================================

Five placements of one netlist (working tree, stand-in partition pins) differ only in their fences. Without
fences the placer spread logic into the port strips (287 cells), left the serializer's cells between x = 46
and 504 um and its centroid at 139 um, put the register file at the east end and gathered all eight crossbar
output registers into one block east of the centre (x 351 to 427 um for every destination).

======================================== ========= ========= ==================
Fences                                   WNS ps    TNS ps    max legalisation
======================================== ========= ========= ==================
none                                     +13.5     0         50 um
strips (exclusive)                       +8.3      0         69 um
strips, centre inclusive                 -303.9    -84,208   190 um
strips, centre exclusive                 +13.4     0         78 um
strips, centre and port registers        +6.3      0         102 um
======================================== ========= ========= ==================

The inclusive centre region left cells inside u_port2 after global placement, and legalisation moved them
up to 190 um into the band. Exclusive fences do not: the flow keeps the link buffers in the strips, the
serializer, arbiter, merge unit, crossbar scheduler and register file in a box around the centre of the
partitions' clock pins (x = 218 um), and each port's FWD and crossbar output registers in eight rows along
its crossbar edge. The crossbar scheduler joined the centre after it ran to the west edge and set the worst
path (-117 ps to -74 ps on a later netlist).
