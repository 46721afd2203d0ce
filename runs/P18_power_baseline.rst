Run P18: where the power goes on the release 1.1 layouts
========================================================

Sign-off's power check of run 019 was read for both levels as release 1.1 left them: the
partition's final DEF (sha256 ``7750c990...``) and the plane's (``400a43bf...``), each level's final
netlist, and sign-off's ``power/instances.tsv``, activity file and ``report.json``. The check ran the
workload (``test=workload``) on the final netlists at TT in the ``func`` mode, with ``core_clk`` at
1.176 ns (850 MHz) and ``ahb_clk`` at 4 ns, over 3,449.8 ns (2,933 cycles), on extracted
parasitics, with every pin annotated (96,417 in the partition, 219,598 in the top). The activity
comes from a simulation without cell delays, so glitches are not counted.
``scripts/power_report.py`` wrote the tables below from these files, the platform's LEFs and the
macros' Liberty that sign-off read. ``make power-report`` writes the same tables to
``build/reports/power.chp_port.rst`` and ``power.chp_plane.rst`` from ``build/``. Nothing was built
or signed off again.

The plane
---------

Sign-off counts each partition at the 35.1 mW of its own run (``macro_mw`` in
``signoff/chp_plane.toml``) and the top's own cells at 14.89 mW, 295.7 mW in all. With the
partition's figures below taken eight times:

=============================================== ========== ======
Part                                            mW         %
=============================================== ========== ======
register files' clock pins                      182.99     61.9
of it, in cycles without a read or write        129.81     43.9
register files' other Liberty power             5.63       1.9
register files' locked figure                   44.80      15.2
partitions' clock trees                         21.39      7.2
partitions' registers                           17.57      5.9
partitions' other cells                         8.02       2.7
top's own cells                                 14.89      5.0
35.1 against 35.05 mW for each partition        0.39       0.1
total                                           295.69     100.0
=============================================== ========== ======

The partition
-------------

The partition's 35.05 mW is the sum of ``instances.tsv`` (29.45 mW) and the locked figure of its
register files in ``signoff/chp_port.limits.toml`` (1.2 mW for each of the four fakeregfile_128x64
and 0.8 mW for the fakeregfile_64x64, 5.6 mW). Sign-off's macro figure of 29.18 mW holds both. The
register files' Liberty gives each clock pin (``rclk``, ``wclk``) 1.345 pJ on every rising and every
falling edge, and both pins see every edge of ``core_clk``, so each file draws 4.57 mW at its clock
pins and the five draw 22.87 mW, 65.3% of the partition. Their other pins draw 0.70 mW. Sign-off's
classes, with the macro figure split:

=========================  ===========  =====  ============
Class                      Sign-off mW  %      Instances mW
=========================  ===========  =====  ============
clock                      2.83         8.1    2.83
sequential                 2.20         6.3    2.20
combinational              0.85         2.4    0.85
macro                      29.18        83.2   23.58
macro, Liberty clock pins  22.87        65.3   22.87
macro, Liberty other pins  0.70         2.0    0.70
macro, locked figure       5.60         16.0   n/a
total                      35.05        100.0  29.45
=========================  ===========  =====  ============

Sorting the instances by cell gives sign-off's clock, sequential and combinational figures to the
last digit, so the classes below are the same as sign-off's.

Registers, clock gates and register files keep their hierarchical names, and the clock tree, hold
cells and lockups are known by theirs. Every other cell goes to the unit that most of its output
cone reaches through logic (By cone). Registers' D pins, clock gates' enables and macro pins count
for their unit, and SE, SI, lockups and scan ports for scan. Each cell passed on the way shares its
weight over what it reaches. A cone that reaches only ports or partition pins falls back on its
inputs' drivers in the same way (By inputs), and a cell that reaches a unit neither way has a row of
its own (Neither). Shared counts the cells whose choice reached more than one unit. Layout buffers
are the part of the other cells that the layout flow inserted and named (``rebuffer``,
``load_slew`` and ``max_length`` in repair, ``input`` and ``output`` at the ports).

=============================  ======  ============  ==============  ==============  =================  =========  ========  =====  =======  ======  =========  =======
Unit                           Cells   Registers mW  Clock gates mW  Other cells mW  Layout buffers mW  Macros mW  Total mW  %      By cone  Shared  By inputs  Neither
=============================  ======  ============  ==============  ==============  =================  =========  ========  =====  =======  ======  =========  =======
egress buffer (u_ebuf)         3,962   0.50          0.037           0.15            0.029              9.44       10.12     28.9   2,647    88      2
ingress buffer (u_ibuf)        3,631   0.31          0.038           0.20            0.040              9.44       9.99      28.5   2,303    56      182
pended-request store (u_pend)  2,660   0.26          0.033           0.038           0.024              4.71       5.04      14.4   1,624    94      134
scoreboard (u_sb)              4,770   0.42          0.047           0.12            0.060              0.000      0.59      1.7    1,839    117     53
link transmitter (u_tx)        2,663   0.26          0.000           0.13            0.035              0.000      0.39      1.1    2,102    100     358
link receiver (u_rx)           398     0.24          0.000           0.028           0.022              0.000      0.27      0.8    216      1       8
request queue (u_reqq)         783     0.11          0.001           0.017           0.005              0.000      0.13      0.4    475      78      118
egress arbiter (u_earb)        616     0.089         0.000           0.012           0.002              0.000      0.10      0.3    532      7
registers outside the units    7       0.003         0.000           0.000           0.000              0.000      0.003     0.0    3        1       1
scan and test logic            373     0.003         0.000           0.004           0.004              0.000      0.008     0.0    369
clock tree (clkbuf_*)          345     0.000         0.000           2.67            0.000              0.000      2.67      7.6
hold cells (hold*, HB*)        2,567   0.000         0.000           0.14            0.000              0.000      0.14      0.4
locked macro figure                    0.000         0.000           0.000           0.000              5.60       5.60      16.0
total                          22,775                                                                              35.05     100.0
=============================  ======  ============  ==============  ==============  =================  =========  ========  =====  =======  ======  =========  =======

The buffers and the pended-request store lead because they hold the register files. Their own cells
and the five other units draw 3.04 mW together, against 2.67 mW for the clock tree. The clock gates by group, with the share of cycles in which
each is open (the duty of ``ENA``) against the share in which its registers' outputs change:

=============================  =====  =========  ======  ==================  ==================  =====================  ========  ============
Gates                          Count  Registers  Open %  Register toggles %  Busiest register %  Open, none toggling %  Gates mW  Registers mW
=============================  =====  =========  ======  ==================  ==================  =====================  ========  ============
u_ebuf.g_line[*].u_flags_gate  32     256        3.1     0.0                 0.0                 3.1                    0.020     0.008
u_ebuf.g_line[*].u_meta_gate   32     416        1.2     0.1                 0.2                 1.0                    0.017     0.010
u_ebuf.u_next_gate             1      160        0.9     0.0                 0.0                 0.9                    0.001     0.002
u_ibuf.g_line[*].u_flags_gate  32     256        3.1     0.0                 0.0                 3.1                    0.020     0.008
u_ibuf.g_line[*].u_meta_gate   32     416        1.2     0.1                 0.2                 1.0                    0.017     0.010
u_ibuf.u_next_gate             1      160        2.1     0.0                 0.2                 1.9                    0.001     0.004
u_pend.g_next[*].u_gate        64     640        0.9     0.0                 0.0                 0.9                    0.033     0.055
u_reqq.u_queue_gate            1      96         6.6     0.1                 0.3                 6.3                    0.001     0.007
u_sb.g_error[*].u_gate         16     128        0.9     0.0                 0.0                 0.9                    0.008     0.005
u_sb.g_merged[*].u_gate        32     544        0.9     0.0                 0.0                 0.9                    0.017     0.037
u_sb.g_message[*].u_gate       32     1728       2.8     0.3                 1.3                 1.5                    0.021     0.11
u_sb.u_order_gate              1      160        0.9     0.0                 0.0                 0.9                    0.001     0.002
=============================  =====  =========  ======  ==================  ==================  =====================  ========  ============

No group opens in fewer than 0.9% of cycles, because the workload ends with 26 cycles of reset
(3,418.6 to 3,449.8 ns), in which the gates open for the registers to take their reset. Beyond that
the gates open rarely. The request queue's gate opens in 6.6% of cycles while its busiest register
changes in 0.3%, and the flags gates open in 3.1% while no flag changes, since the workload has no
parity error. Both draw a few microwatts.

The register files' clock pins are ungated. Idle is their power in cycles whose read enable
(``rclk``) or write enable (``wclk``) is low:

=========================  ============  ========  ============  ========  =============  =======  ==========
Register file              rclk / clock  ren_in %  wclk / clock  wen_in %  Clock pins mW  Idle mW  Liberty mW
=========================  ============  ========  ============  ========  =============  =======  ==========
u_ebuf.u_critical.u_macro  1.00          34.2      1.00          34.2      4.57           3.01     4.71
u_ebuf.u_second.u_macro    1.00          34.2      1.00          34.2      4.57           3.01     4.73
u_ibuf.u_critical.u_macro  1.00          35.2      1.00          35.2      4.57           2.97     4.73
u_ibuf.u_second.u_macro    1.00          35.2      1.00          35.2      4.57           2.97     4.71
u_pend.u_store.u_macro     1.00          5.7       1.00          7.4       4.57           4.28     4.71
=========================  ============  ========  ============  ========  =============  =======  ==========

Registers by unit, idle being a change of output in under 1% of cycles:

=============================  =========  =====  =====  =====  =======  =============  ================
Unit                           Registers  Gated  mW     Idle   Idle mW  Idle, ungated  Idle, ungated mW
=============================  =========  =====  =====  =====  =======  =============  ================
egress buffer (u_ebuf)         1,248      832    0.50   1,098  0.31     280            0.29
scoreboard (u_sb)              2,797      2,560  0.42   2,467  0.28     151            0.16
ingress buffer (u_ibuf)        1,081      832    0.31   948    0.14     118            0.12
pended-request store (u_pend)  838        640    0.26   812    0.23     172            0.18
link transmitter (u_tx)        203        0      0.26   43     0.044    43             0.044
link receiver (u_rx)           174        0      0.24   46     0.047    46             0.047
request queue (u_reqq)         189        96     0.11   132    0.044    36             0.037
egress arbiter (u_earb)        84         0      0.089  72     0.075    72             0.075
registers outside the units    3          0      0.003  3      0.003    3              0.003
all                            6,617      4,960  2.19   5,621  1.17     921            0.95
=============================  =========  =====  =====  =====  =======  =============  ================

The clock tree by cell:

=====================  =========  =====  ====
Tree                   Cell       Count  mW
=====================  =========  =====  ====
clock tree (clkbuf_*)  BUFx16f_R  192    1.81
clock tree (clkbuf_*)  BUFx6f_R   69     0.33
clock tree (clkbuf_*)  BUFx12_R   38     0.29
clock tree (clkbuf_*)  BUFx8_R    46     0.24
=====================  =========  =====  ====

Cell area and power by function, without fill, decap and taps, and by drive strength:

================================  ======  ========  =====  ====
Function                          Cells   Area um2  %      mW
================================  ======  ========  =====  ====
flops and latches                 6,621   2414.3    58.4   2.20
clock gates                       276     193.2     4.7    0.16
clock buffers                     345     88.6      2.1    2.67
hold cells                        2,567   167.6     4.1    0.14
buffers and inverters, synthesis  2,754   126.4     3.1    0.22
buffers and inverters, layout     1,651   134.8     3.3    0.22
logic                             8,561   1011.5    24.5   0.26
all                               22,775  4136.4    100.0  5.87
================================  ======  ========  =====  ====

=====  ======  ========  ====  =====
Drive  Cells   Area um2  %     mW
=====  ======  ========  ====  =====
xp67   2,460   159.1     3.8   0.12
x1     15,721  3299.1    79.8  2.29
x2     3,318   324.2     7.8   0.47
x2p67  30      21.0      0.5   0.015
x3     269     21.6      0.5   0.11
x4     221     67.4      1.6   0.072
x5     73      8.3       0.2   0.012
x5p33  92      64.4      1.6   0.053
x6     123     17.6      0.4   0.33
x6p67  55      38.5      0.9   0.030
x8     159     39.6      1.0   0.26
x10    1       0.2       0.0   0.000
x11    15      2.8       0.1   0.001
x12    39      9.1       0.2   0.29
x13    5       1.1       0.0   0.000
x16    194     62.3      1.5   1.81
=====  ======  ========  ====  =====

The top
-------

The partitions are macros of the top whose views carry no power, so the top's instances draw 14.89
mW and the partitions come in as the locked figure. Its classes, units, clock gates, clock trees,
registers and cell area, in the partition's terms:

=========================  ===========  =====  ============
Class                      Sign-off mW  %      Instances mW
=========================  ===========  =====  ============
clock                      3.12         1.1    3.12
sequential                 4.90         1.7    4.90
combinational              6.87         2.3    6.87
macro                      280.80       95.0   0.000
macro, Liberty clock pins  0.000        0.0    0.000
macro, Liberty other pins  0.000        0.0    0.000
macro, locked figure       280.80       95.0   n/a
total                      295.69       100.0  14.89
=========================  ===========  =====  ============

==================================  ======  ============  ==============  ==============  =================  =========  ========  =====  =======  ======  =========  =======
Unit                                Cells   Registers mW  Clock gates mW  Other cells mW  Layout buffers mW  Macros mW  Total mW  %      By cone  Shared  By inputs  Neither
==================================  ======  ============  ==============  ==============  =================  =========  ========  =====  =======  ======  =========  =======
crossbar (u_xbar)                   10,851  2.42          0.000           4.24            3.37               0.000      6.66      2.3    8,472    375     907
crossbar scheduler (u_xbar_sched)   5,687   0.55          0.000           0.54            0.21               0.000      1.09      0.4    5,135    102     85
response merge (u_merge)            8,708   0.47          0.035           0.53            0.35               0.000      1.04      0.4    7,226    113     335
serializer (u_serializer)           14,238  0.36          0.061           0.39            0.29               0.000      0.81      0.3    11,248   302     736
broadcast (u_bcast)                 1,983   0.41          0.042           0.25            0.22               0.000      0.70      0.2    979      43      508
request arbiter (u_req_arb)         5,427   0.24          0.029           0.26            0.17               0.000      0.54      0.2    3,451    36      20
register port (u_csr, u_ahb_slave)  2,838   0.43          0.000           0.012           0.006              0.000      0.44      0.1    1,820    148     555
reset synchronizers (u_*_rst_*)     28      0.007         0.000           0.000           0.000              0.000      0.007     0.0    16
registers outside the units         39      0.011         0.000           0.000           0.000              0.000      0.011     0.0    20               9
scan and test logic                 1,164   0.001         0.000           0.027           0.026              0.000      0.028     0.0    1,162    33
clock tree (clkbuf_*)               390     0.000         0.000           2.50            0.000              0.000      2.50      0.8
H-tree (clk_htree_*, clk_top_tap)   47      0.000         0.000           0.46            0.000              0.000      0.46      0.2
hold cells (hold*, HB*)             6,897   0.000         0.000           0.40            0.000              0.000      0.40      0.1
between ports and partition pins    1,460   0.000         0.000           0.21            0.21               0.000      0.21      0.1                                1,460
locked macro figure                         0.000         0.000           0.000           0.000              280.80     280.80    95.0
total                               59,757                                                                              295.69    100.0
==================================  ======  ============  ==============  ==============  =================  =========  ========  =====  =======  ======  =========  =======

=====================================  =====  =========  ======  ==================  ==================  =====================  ========  ============
Gates                                  Count  Registers  Open %  Register toggles %  Busiest register %  Open, none toggling %  Gates mW  Registers mW
=====================================  =====  =========  ======  ==================  ==================  =====================  ========  ============
u_bcast.g_port[*].u_gate               8      472        59.7    9.1                 55.6                4.1                    0.042     0.39
u_merge.g_txn[*].u_gate                32     800        4.8     1.3                 3.4                 1.4                    0.035     0.062
u_req_arb.g_port[*].g_entry[*].u_gate  32     1792       2.8     0.3                 1.8                 1.0                    0.029     0.086
u_serializer.g_entry[*].u_addr_gate    32     1280       2.8     0.2                 1.2                 1.6                    0.026     0.043
u_serializer.g_entry[*].u_list_gate    32     672        4.6     0.2                 3.7                 0.9                    0.035     0.036
=====================================  =====  =========  ======  ==================  ==================  =====================  ========  ============

=================================  ============  =====  =====
Tree                               Cell          Count  mW
=================================  ============  =====  =====
H-tree (clk_htree_*, clk_top_tap)  INVx11_L      35     0.34
H-tree (clk_htree_*, clk_top_tap)  INVx11_R      10     0.072
H-tree (clk_htree_*, clk_top_tap)  CKINVDCx20_L  1      0.033
H-tree (clk_htree_*, clk_top_tap)  BUFx12_L      1      0.013
clock tree (clkbuf_*)              BUFx12_L      349    1.78
clock tree (clkbuf_*)              BUFx16f_L     36     0.66
clock tree (clkbuf_*)              BUFx24_L      5      0.053
=================================  ============  =====  =====

==================================  =========  =====  =====  =====  =======  =============  ================
Unit                                Registers  Gated  mW     Idle   Idle mW  Idle, ungated  Idle, ungated mW
==================================  =========  =====  =====  =====  =======  =============  ================
crossbar (u_xbar)                   1,472      0      2.42   75     0.080    75             0.080
crossbar scheduler (u_xbar_sched)   467        0      0.55   47     0.048    47             0.048
response merge (u_merge)            1,115      800    0.47   573    0.12     86             0.092
register port (u_csr, u_ahb_slave)  463        0      0.43   427    0.39     427            0.39
broadcast (u_bcast)                 488        472    0.41   264    0.17     0              0.000
serializer (u_serializer)           2,190      1,952  0.36   1,931  0.23     152            0.16
request arbiter (u_req_arb)         1,924      1,792  0.24   1,722  0.11     35             0.036
registers outside the units         10         0      0.011  10     0.011    10             0.011
reset synchronizers (u_*_rst_*)     12         0      0.007  12     0.007    12             0.007
all                                 8,141      5,016  4.90   5,061  1.16     844            0.83
==================================  =========  =====  =====  =====  =======  =============  ================

================================  ======  ========  =====  =====
Function                          Cells   Area um2  %      mW
================================  ======  ========  =====  =====
flops and latches                 8,143   3054.3    37.8   4.90
clock gates                       136     94.7      1.2    0.17
clock buffers                     437     104.5     1.3    2.96
hold cells                        6,897   499.5     6.2    0.40
buffers and inverters, synthesis  6,301   289.3     3.6    0.24
buffers and inverters, layout     18,139  1658.1    20.5   4.85
logic                             19,704  2375.2    29.4   1.37
all                               59,757  8075.6    100.0  14.89
================================  ======  ========  =====  =====

Hold cells here are the 5,428 cells that the repair named ``hold<N>`` (run P17) and 1,469 port
buffers (``input<N>``, ``output<N>``) that are HB delay cells, as run P14 held the link buffers.

=====  ======  ========  ====  =====
Drive  Cells   Area um2  %     mW
=====  ======  ========  ====  =====
xp67   6,830   494.3     6.1   0.39
x1     24,043  3731.6    46.2  3.26
x2     14,479  2034.6    25.2  3.05
x3     9,207   825.3     10.2  2.60
x4     2,599   488.6     6.0   1.66
x5     670     78.1      1.0   0.34
x5p33  43      30.1      0.4   0.040
x6     945     139.0     1.7   0.30
x6p67  36      25.2      0.3   0.036
x8     296     80.5      1.0   0.14
x10    41      8.4       0.1   0.026
x11    46      8.7       0.1   0.41
x12    457     109.7     1.4   1.87
x16    59      18.9      0.2   0.68
x20    1       0.6       0.0   0.033
x24    5       2.2       0.0   0.053
=====  ======  ========  ====  =====

Causes
------

The register files' clock pins are the largest item by far: 22.87 mW of the partition's 35.05 mW,
183.0 mW of the plane's 295.7 mW. Both pins toggle on every edge, while the buffers' files read and
write in 34 to 35% of cycles and the pended-request store reads in 5.7% and writes in 7.4%. The
clock pins draw 16.23 mW per partition in cycles whose enable is low, 129.8 mW (43.9%) of the plane.
A clock gate on each pin, opened by ``read_en`` and ``write_en``, would take most of that at about
a microwatt per gate. Three points must be settled first: the register files' Liberty is a stand-in
model with one flat energy per edge, the read data must not be needed in cycles whose ``rclk`` is
stopped, and each gated clock pin must still arrive within the skew limit of the registers' mean
that the partition's clock stage checks.

The locked register-file figure, 5.6 mW per partition and 44.8 mW (15.2%) of the plane, does not
depend on the layout, so no recovery in the design lowers it.

The clock trees draw 2.67 mW in each partition, 45% of the partition's own cells, of which the
tree's 192 BUFx16f draw 1.81 mW. In the top the tree draws 2.50 mW (349 BUFx12, 1.78 mW) and the
H-tree 0.46 mW. Over the plane that is 24.3 mW, 8.2%. Smaller leaf buffers would save part of it,
but the partition's BUFx16f tree (run 016) was chosen to shorten the plane's insertion delay and the
top's tree of BUFx12 and up (run P17) to cut its hold cells from 10,617 to 5,428, so a smaller tree
must keep both.

Registers clocked but idle matter less, because gating already covers 4,960 of the partition's
6,617 registers and 5,016 of the top's 8,141. The ungated registers that change their output in
under 1% of cycles draw 0.95 mW in each partition and 0.83 mW in the top, of which 0.39 mW is the
register port's 427 idle registers. That is 8.4 mW (2.8%) of the plane. The gates that open more
often than their registers load draw microwatts, and all the partition's gates together 0.16 mW.

In the top, the crossbar draws 6.66 mW of 14.89 mW, 3.37 mW of it in buffers that the layout flow
inserted. The top's layout buffers number 18,139, take 20.5% of its cell area and draw 4.85 mW, a
third of its own power, and its switching power (6.94 mW) is nearly half of its total. This is the
top's largest item, but 1.6% of the plane.

Hold cells draw 0.14 mW in the partition and 0.40 mW in the top, 1.6 mW (0.5%) over the plane, so
they are an item of area (4.1% and 6.2%) and not of power. Oversized logic is not a cause either.
The partition's cells are x1 for 79.8% of its area, and the strong cells that draw much are clock
buffers: the partition tree's BUFx16f are nearly all of its x16 cells (1.81 mW), and the top tree's
BUFx12 draw 1.78 mW of the top's 1.87 mW at x12.

What the tables leave open
--------------------------

Every unnamed cell goes to a single unit, the one that most of its output cone reaches, weighted by
the count of endpoints and not by their power. The Shared column counts the cells whose cone reached
more than one unit (375 in the crossbar, 148 in the register port), whose power could belong in
part elsewhere. Cells that reach only partition pins, as the crossbar's outputs do, go by their
inputs (907 in the crossbar, 555 in the register port), and the top's 1,460 cells between its ports
and partition pins (0.21 mW, the link paths) belong to no unit.

The load rate of a register is the rate at which its output changes, which misses loads of an equal
value. For a gate the busiest register only bounds from below the cycles in which some register
loads. Open is the duty of ``ENA``, which in a simulation without delays changes only at clock
edges and so counts cycles, and ``SE`` was 0 throughout. Registers of ``ahb_clk`` count that clock's
cycles, and its tree is in the top's clock-tree row.

The register files' figures stand on the stand-in Liberty and on the locked figure. The plane's
split takes every partition at the figures of the partition's own run, as sign-off's 35.1 mW does.

The script stops with a ``FAIL power report`` line and exit status 1 on a missing file, a number it
cannot read in ``instances.tsv``, an activity line it cannot read, an activity file cut short and a
pin with no activity, each of which was tried on a changed copy of the partition's files.
