Runs
====

Each row is one run of the partition flow at the slow corner, 1.176 ns, eight threads. Runs 001 and 002
read the RTL of the working tree just after the commit named. Run 003 is a clean export of the commit. Slack is setup slack
with ideal clocks until a clock tree is built. Hold is not judged before the tree. Area is standard-cell area
without taps and register files.

===== ============ ========== ========= ========= ========= ========= ========== ===================================
Run   RTL          Stage      WNS ps    TNS ps    Hold ps   Overflow  DRC        Area um2
===== ============ ========== ========= ========= ========= ========= ========== ===================================
001   d183c0f      synthesis  -46 (est) n/a       n/a       n/a       n/a        3,360.6 (001_port_outline.rst)
002   d183c0f      place_dp   +101.3    0         n/a       0.099     not routed 4,007.4 (002_port_placement.rst)
003   ff3e72a      place_dp   +140.9    0         n/a       0.100     not routed 4,039.0
004   ff3e72a      early      n/a       n/a       n/a       n/a       n/a        sdc port entries missing (004_port_early_signoff.rst)
005   7dc7718      cts        +82.4     0         +9.8      n/a       not routed 4,226.6
005   7dc7718      route      +89.5     0         +9.0      0         0          4,263.9 (005_port_route_signoff.rst)
005   7dc7718      sign-off   +89.5     0         +8.3      n/a       0          4,263.9, gatesim and structure fail
010   0a6093b      synthesis  n/a       n/a       n/a       n/a       n/a        TABLE_DEPTH 32 chosen from 24/32/40/48 (010_table_depth.rst)
P01   wt           pdn        n/a       n/a       n/a       n/a       n/a        plane, stand-in partitions; drop 68% to 1.0% (P01_plane_grid.rst)
P02   wt           place_dp   +13.5     0         n/a       0.099     not routed 5,506.9 plane, no fences (P02_plane_fences.rst)
P02   wt           place_dp   +6.3      0         n/a       0.095     not routed 5,915.2 plane, strip, centre and port fences
P03   92ce3e1+wt   place_dp   -237.0    -32,992   n/a       0.100     not routed 5,951.7 plane, partition pins, routability, pins kept (P03_plane_settings.rst)
P03   92ce3e1+wt   place_dp   +18.4     0         n/a       0.100     not routed 5,911.9 plane, 60% density, pin swap
P04   0a6093b      place_dp   -7.8      -15.6     n/a       0.100     not routed 5,931.0 plane, stage checks pass in both modes (P04_plane_placement.rst)
P05   0a6093b      place_dp   -54.9     -501.0    n/a       0.100     not routed 7,342.5 plane, partition's own views (P05_plane_views.rst)
P06   0a6093b      place_dp   +10.8     0         n/a       0.100     not routed 7,401.4 plane, 4 um clock window in the centre fence (P05_plane_views.rst)
C01   e34ca02+wt   flat SS    +77.2     0         -75.0     n/a       not routed 9,128.6 top cts and final partition, own checks (C01_own_checks.rst)
C01   e34ca02+wt   flat FF    +380.4    0         -44.5     n/a       not routed 9,128.6 top cts and final partition
011   working      bench      n/a       n/a       n/a       n/a       n/a        line_cycles 8.163 against 8.0 (011_line_rate.rst)
P07   wt           cts        -53.1     -335      +10.3     n/a       not routed 7,427.6 plane, H-tree taps 6.2/4.3 ps at SS/FF, before scan (P07_plane_clock.rst)
P07   wt           cts        -90.8     -5,097    +10.4     n/a       not routed 9,128.6 plane, scan chains 8 and 9, top's registers 64 ps after the partitions'
P08   wt           grt        n/a       n/a       n/a       1,001,247 not routed n/a     plane, 30 um band, centre fence of registers only (P08_plane_route.rst)
P08   wt           grt        n/a       n/a       n/a       73        not routed 7,827.2 plane, 60 um band, centre fence with its logic, routability-driven placement
012   7dc7718      signoff    +89.5     0         +8.3      n/a       0          4,263.9 partition, every check passed, stale gatesim row (012_port_signoff.rst)
P08   wt           route      +42.8     0         +6.2      0         1,184      7,901.0 plane, 60 um band, no centre fence, opened abstract, two-cut rail stacks
013   0c2bfb9      bench      n/a       n/a       n/a       n/a       n/a        line_cycles 8.163 kept, 8.000 to 8.163 with behavioural maximum matchings (013_line_rate.rst)
014   7dc7718      signoff    +89.5     0         +8.3      n/a       0          4,263.9 partition, pin metal on 34 unread inputs, SIGNOFF PASS (014_port_signoff.rst)
P10   wt           route      +52.0     0         -11.3     0         51         8,750.7 plane, link-path cells kept in the strips, hold repaired after the tree (P10_plane_route.rst)
P10   wt           eco        +29.0     0         +3.2      0         0          8,533.8 plane, no hold repair after the tree; sign-off setup +63.8, hold +2.8 at FF
P10   0e913fe      grt        -2.1      -2.1      -2.9      0         not routed 8,456.4 plane, H-tree 40 rows off the band's edges, taps 22.2/14.1 ps at SS/FF
P10   0e913fe      eco        +33.5     0         +5.1      0         0          8,556.3 plane, two routed rounds of hold repair, taps 14.5/9.7 ps, hold buffers 9.2%
P10   0e913fe      sign-off   +26.7     0         +3.7      n/a       6,911      8,556.3 plane, slack, electrical, parasitics, placement pass; every marker is at a partition's obstruction, 0 with pins open
C02   72bbd88      flat SS    +49.6     0         +28.5     n/a       n/a        8,556.3 both final layouts, own checks; insertion 659.3 ps over 600 (C02_own_checks.rst)
C02   72bbd88      flat FF    +340.8    0         -0.7      n/a       n/a        8,556.3 both final layouts, one partition-to-top path at -0.7 ps
P11   ffcb37f      sign-off   +26.7     0         +3.7      n/a       0          8,556.3 plane whole sign-off, FAIL on ir (3.1%), drc (grid vias), record; routing passes with the new abstract (P11_plane_signoff.rst)
015   0d6f914      freeze     n/a       n/a       n/a       n/a       n/a        RTL freeze: 177,428 synthesized, 212,971 placed, 256,718 routed cells; die 514.4 x 262.2 um (015_rtl_freeze.rst)
P12   0d6f914      eco        -85.6     -1,205.9  +2.6      0         65         n/a        plane, M8 groups of 0.48 um straps 0.2 um apart; M8.S.8 in a deck clip (P12_plane_grid.rst)
P12   0d6f914      eco        -146.8    n/a       +4.6      0         0          n/a        plane, M9 on 5.4 um, strip keep-outs; north hold buffers in the south strip
P12   0d6f914      eco        +51.7     0         +4.6      0         0          8,561.9    plane, repair cells moved to their port's strip; kept, rebuilt at 49c76a5 (same DEF)
C03   49c76a5      flat SS    +69.2     0         +30.8     n/a       n/a        8,561.9    both final layouts with the grid of P12, own checks; insertion 664.8 ps (C03_own_checks.rst)
C03   49c76a5      flat FF    +339.0    0         -3.7      n/a       n/a        8,561.9    two partition-to-top paths at -3.7 ps; top hold buffers 10.55%
P13   49c76a5      sign-off   +67.0     0         +5.0      n/a       0          8,561.9    plane whole sign-off, FAIL on VSS drop (4.52%) alone; drc, routing and 25 more pass (P13_plane_signoff.rst)
P13   688b792      eco        +8.8      0         +4.7      0         34         n/a        plane, every VSS strap built; 34 router violations in the strips, taken back
P13   688b792+wt   eco        +49.9     0         +1.1      0         0          n/a        plane, every VSS strap built, strip stacks under one pair in four; no sign-off yet
016   a69b0bd      signoff    +85.5     0         +8.2      n/a       0          4,136.4 partition, BUFx16f tree, spread link pins, delay cells, SIGNOFF PASS (016_port_signoff.rst)
P14   da17ee3      grt        +90.7     0         +1.2      0         not routed n/a        plane, link buffers held under their pins, LVT H-tree and top tree, delay cells (P14_plane_closure.rst)
P14   142196a      eco        +104.3    0         +5.0      0         0          8,516.0    plane, every VSS strap, link-input hold margin of 17.2 ps; taps 212 to 226 ps, hold cells 8.77%
C04   142196a      flat SS    +103.5    0         +25.7     n/a       n/a        8,516.0    both final layouts, own checks all pass; insertion 513.1 ps, skew 48.4 ps (C04_own_checks.rst)
C04   142196a      flat FF    +345.0    0         +4.9      n/a       n/a        8,516.0    partition-to-top +4.9 ps, link inputs +6.4 ps; hold cells 4.05%, 8.77%, 5.02%
017   1072a18      bench      n/a       n/a       n/a       n/a       n/a        line_cycles 8.040 against 8.0, crossbar speedup of two, taken back (017_crossbar_speedup.rst)
017   1072a18      place_dp   +130.2    0         n/a       n/a       not routed 3,760.9 partition with the speedup; 81be4d9 in the same flow +127.7, 3,759.3
017   1072a18      grt        -116.8    -10,184   n/a       0         not routed 10,325.3 plane on placed partition views; 81be4d9 in the same flow -28.0, 8,840.9
018   0c3ace3      signoff    +85.5     0         +8.2      n/a       0          4,136.4 partition from a clean clone, SIGNOFF PASS in sign-off and release run (018_release.rst)
018   0c3ace3      release    +123.2    0         +8.0      n/a       0          8,447.9    plane release run, SIGNOFF FAIL on goals (line rate) alone, 28 checks pass (018_release.rst)
P15   0c3ace3      sign-off   +123.2    0         +8.0      n/a       0          8,447.9    plane whole sign-off, SIGNOFF OPEN on goals (line rate) alone; IR 1.30% VDD, 1.74% VSS (P15_plane_signoff.rst)
C05   49978f9      flat SS    +103.5    0         +21.1     n/a       n/a        8,447.9    parasitics joined at the partition pins; insertion 528.0 ps, taps 19.5 ps (C05_own_checks.rst)
C05   49978f9      flat FF    +342.1    0         +5.7      n/a       n/a        8,447.9    link input +5.7 ps, partition to top +21.5 ps; views at most 3.7 ps optimistic
P16   3e413e9      flat SS    +103.5    0         +25.0     n/a       n/a        8,075.6    H-tree trimmed on sign-off's parasitics, ten RVT stages; taps 4.1 ps, insertion 524.6 ps (P16_plane_taps.rst)
P16   3e413e9      flat FF    +342.0    0         +7.6      n/a       n/a        8,075.6    taps 4.6 ps (11.9 and 9.1 ps untrimmed; three attempts taken back)
P17   178361e      eco        +116.7    0         +4.8      0         0          8,075.6    plane, top's tree of BUFx12 and up; top's registers 6.4 ps before the partitions' at FF (P17_plane_top_tree.rst)
P17   3e413e9      hold cells n/a       n/a       n/a       n/a       n/a        8,075.6    top 5,428 (4.91%) from 10,617 (8.98%); partition to top 1,925 from 6,452; views within 3.7 ps at registers
019   89274a7      signoff    +85.5     0         +8.2      n/a       0          4,136.4 partition from a clean clone in one make signoff, SIGNOFF PASS in sign-off and release run (019_release.rst)
019   89274a7      signoff    +124.2    0         +3.3      n/a       0          8,075.6    plane whole sign-off SIGNOFF OPEN on goals (line rate) alone, 29 passed; release run FAIL on it alone
C06   89274a7      flat SS    +103.5    0         +25.0     n/a       n/a        8,075.6    own checks of release 1.1, all pass; flat shift every class, taps 4.1 ps (C06_own_checks.rst)
C06   89274a7      flat FF    +342.0    0         +7.6      n/a       n/a        8,075.6    link input +7.6 ps, partition to top +21.9 ps; shift hold +7.6 ps, scan_in[9] +13.4 ps
P18   89274a7      power      n/a       n/a       n/a       n/a       n/a        4,136.4 partition 35.05 mW at TT; register-file clock pins 22.87 mW, 16.23 of it idle; tree 2.67 mW (P18_power_baseline.rst)
P18   89274a7      power      n/a       n/a       n/a       n/a       n/a        8,075.6    plane 295.7 mW, top's cells 14.89; file clocks 61.9%, locked 15.2%, trees 8.2%, ungated idle registers 2.8%
P19   4374315      signoff    +83.6     0         +6.2      n/a       0          4,114.6 partition register files' clocks gated: 18.47 from 35.05 mW at TT (P19_regfile_clock_gates.rst)
P20   89274a7      views      +124.2    0         +5.6      n/a       n/a        8,075.6    plane views' constraints from a session of both corners: read-back hold -0.6 to +5.6 ps at FF (P20_views_reference.rst)
P21   6bb490b+wt   eco        n/a       n/a       +5.0      0         0          8,293.5    plane, earliest of eight top trees, partition BUFx6f, one BUFx6f behind the top's tap; hold cells 7,490 (6.54%) (P21_plane_clock_offset.rst)
P21   f2d7184      signoff    +124.5    0         +7.1      n/a       n/a        8,293.5    plane parasitics and slack; flat +106.7/+8.8 ps, taps 7.7/6.0 ps, insertion 537.2 ps, skew 71.3 ps
020   b365bbf      signoff    +86.3     0         +7.3      n/a       0          4,114.4 partition from a clean clone in one make signoff, SIGNOFF PASS in sign-off and release run; 18.48 mW (020_release.rst)
020   b365bbf      signoff    +124.5    0         +7.1      n/a       0          8,293.5    plane whole sign-off SIGNOFF OPEN on goals (line rate) alone, 29 passed; 162.8 mW; release run FAIL on it alone
C07   b365bbf      flat SS    +106.7    0         +26.9     n/a       n/a        8,293.5    own checks of release 1.2, all pass; taps 7.7 ps, insertion 537.2 ps, skew 71.3 ps (C07_own_checks.rst)
C07   b365bbf      flat FF    +345.5    0         +8.8      n/a       n/a        8,293.5    taps 6.0 ps; shift hold +8.8 ps; hold buffers top 6.54%, plane 4.58%
021   27f9baa      signoff    +85.5     0         +7.0      n/a       0          4,220.0 partition, four RTL repairs laid out anew with spare cells, SIGNOFF PASS, 18.59 mW (021_repairs.rst)
021   27f9baa      eco        +50.4     0         n/a       0         0          8,191.5    plane, H-tree trimmed on its own layout, trim's fixed point reached (DEF 2448fbbc...); hold cells 5,009 (4.08%)
021   27f9baa      signoff    +57.5     0         +7.2      n/a       n/a        8,191.5    plane lock to sdc with --record, 163.6 mW; worst setup a scan hop between partitions in func
021   27f9baa      flat SS    +58.1     0         +29.2     n/a       n/a        8,191.5    own checks all pass; taps 4.4 ps, insertion 534.9 ps, skew 62.3 ps, chains 0 to 8 of 6,786 or 6,787 flops
021   27f9baa      flat FF    +303.9    0         +7.0      n/a       n/a        8,191.5    taps 7.7 ps, insertion 359.6 ps, skew 30.0 ps; hold buffers top 4.08%, plane 4.13%
022   7660331      signoff    +85.5     0         +7.0      n/a       0          4,220.0 partition from a clean clone in one make signoff, SIGNOFF PASS in sign-off and release run; 18.59 mW (022_release.rst)
022   7660331      signoff    +57.5     0         +7.2      n/a       0          8,191.5    plane whole sign-off SIGNOFF OPEN on goals (line rate) alone, 29 passed; 163.6 mW; release run FAIL on it alone
C08   7660331      flat SS    +58.1     0         +29.2     n/a       n/a        8,191.5    own checks of release 1.2.1, all pass; taps 4.4 ps, insertion 534.9 ps, skew 62.3 ps (C08_own_checks.rst)
C08   7660331      flat FF    +303.9    0         +7.0      n/a       n/a        8,191.5    taps 7.7 ps; shift hold +7.0 ps; hold buffers top 4.08%, plane 4.13%
===== ============ ========== ========= ========= ========= ========= ========== ===================================
