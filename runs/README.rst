Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 33 ps of setup uncertainty. The placement target is a WNS no
worse than -56 ps (5% of the 1.111 ns period). Clocks are ideal up to
detailed placement (3_5), so hold, congestion and DRC figures only exist for
later stages. Utilization counts
cells and macros over the core. The records explain the runs that decided
something.

===  ==========  =========  ========  ==========  =========  ========  ===  =====  ======  =======  ===================
Run  Level       Stage      WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC  Util   Cells   Time     Record
===  ==========  =========  ========  ==========  =========  ========  ===  =====  ======  =======  ===================
1    koala_mac   synthesis  --        --          --         --        --   --     22,706  1 min    first_synthesis.rst
2    koala_bank  synthesis  --        --          --         --        --   --     47,210  2 min    first_synthesis.rst
3    koala_mac   3_5        -22.7     -494        --         --        --   55.4%  25,625  5 min    mac_placement.rst
4    koala_mac   3_5        -21.4     -518        --         --        --   53.4%  24,811  5 min    mac_placement.rst
5    koala_bank  3_5        -1,094    -1,993,461  --         --        --   57.3%  55,585  15 min   bank_placement.rst
6    koala_mac   4_1        +61.3     0           +8.0       --        --   --     --      2 min    mac_clock_tree.rst
7    koala_bank  3_5        -952      -1,812,599  --         --        --   57.1%  55,123  15 min   bank_placement.rst
8    koala_mac   4_1        +30.4     0           +8.0       --        --   47.9%  20,780  5 min    mac_placement.rst
9    koala_bank  3_5        -491      -619,857    --         --        --   54.7%  49,710  11 min   bank_placement.rst
10   koala_mac   4_1        +59.9     0           +7.95      --        --   52.0%  20,852  5 min    mac_placement.rst
11   koala_mie   synthesis  --        --          --         --        --   --     --      30 min   top_placement.rst
12   koala_mie   3_5        -901      -1,776,244  --         --        --   82.6%  69,902  15 min   top_placement.rst
13   koala_bank  3_5        -151      -79,016     --         --        --   54.6%  --      11 min   bank_timing.rst
14   koala_bank  3_5        -155      -62,839     --         --        --   53.7%  46,636  12 min   bank_timing.rst
15   koala_bank  3_5        -154      -55,436     --         --        --   53.9%  46,978  11 min   bank_timing.rst
16   koala_bank  3_5        -74.0     -711        --         --        --   54.5%  47,916  10 min   bank_timing.rst
17   koala_bank  3_5        -18.4     -78         --         --        --   54.4%  47,491  9 min    bank_timing.rst
18   koala_mie   synthesis  --        --          --         --        --   --     56,658  2 min    top_closure.rst
19   koala_mie   3_5        -1,159    -2,160,288  --         --        --   82.7%  68,937  16 min   top_closure.rst
20   koala_mie   3_3        --        --          --         --        --   --     54,326  13 min   top_closure.rst
21   koala_mie   3_5        -1,090    -1,828,560  --         --        --   82.4%  65,024  16 min   top_closure.rst
22   koala_mie   3_5        -641      -934,686    --         --        --   81.2%  54,513  17 min   top_size.rst
23   koala_mie   3_5        -658      -817,352    --         --        --   80.7%  52,516  16 min   top_size.rst
24   koala_mie   3_5        -687      -547,976    --         --        --   80.6%  51,661  15 min   top_size.rst
25   koala_mie   3_5        -659      -806,501    --         --        --   80.8%  53,001  13 min   top_size.rst
26   koala_mie   3_5        -660      -884,301    --         --        --   80.7%  52,808  14 min   top_size.rst
27   koala_mie   3_5        -369      -140,216    --         --        --   80.7%  52,310  14 min   top_size.rst
28   koala_mie   3_5        -335      -55,267     --         --        --   80.7%  52,656  14 min   top_size.rst
29   koala_mac   6_final    +37.6     0           +7.95      0         0    --     23,550  25 min   first_routing.rst
30   koala_bank  4_1        +0.1      --          +7.89      --        --   --     --      5 min    first_routing.rst
31   koala_bank  4_1        -0.8      --          +7.86      --        --   --     --      9 min    first_routing.rst
32   koala_bank  4_1        -0.3      --          +7.75      --        --   --     --      9 min    first_routing.rst
33   koala_bank  6_final    -16.0     -47         +3.64      0         2    --     --      60 min   first_routing.rst
34   koala_mie   4_1        --        --          --         --        --   --     --      --       first_routing.rst
35   koala_bank  6_final    +3.2      0           +3.64      --        2    --     --      48 min   first_routing.rst
36   koala_mie   5_1        -617      --          +6.38      69,812    --   80.6%  --      35 min   first_routing.rst
37   koala_bank  6_final    --        --          --         --        --   --     --      70 min   top_routing.rst
38   koala_mie   5_1        -252      -70,259     --         81,130    --   65%    --      40 min   top_routing.rst
39   koala_mie   5_1        -224      -27,883     --         35,296    --   --     --      25 min   top_routing.rst
40   koala_mie   5_1        -206      -34,413     --         2,509     --   --     --      30 min   top_routing.rst
41   koala_bank  6_final    -5.2      -10         -3.12      0         2    56%    --      100 min  top_routing.rst
42   koala_mie   6_final    -516.6    -193,982    -48.03     0         0    66%    44,790  145 min  top_routing.rst
43   koala_bank  6_final    +12.2     0           -5.38      --        2    56%    --      45 min   top_routing.rst
44   koala_bank  6_final    -14.3     -233        -9.66      0         2    56%    47,107  87 min   top_second_pass.rst
45   koala_mie   5_1        -579.2    -165,034    +6.16      0         --   --     44,790  75 min   top_second_pass.rst
46   koala_mie   3_5        -203.3    -10,525     --         --        --   --     45,027  24 min   seq_timing.rst
47   koala_mie   3_5        -157.4    -3,432      --         --        --   --     46,019  24 min   seq_timing.rst
48   koala_mie   3_5        -147.1    -11,581     --         --        --   --     46,203  24 min   seq_timing.rst
49   koala_mie   6_final    -291.9    -141,821    -23.87     0         0    --     46,203  229 min  top_third_pass.rst
50   koala_bank  6_final    +11.8     0           -11.00     --        2    56%    --      30 min   top_second_pass.rst
51   koala_mie   eco        -10.6     -19         -12.4      --        --   --     --      --       top_third_pass.rst
52   koala_bank  6_final    +9.55     0           -1.41      --        0    56%    --      95 min   top_third_pass.rst
53   koala_bank  synthesis  --        --          --         --        --   --     43,927  2 min    boundary_rtl.rst
54   koala_mac   3_1        --        --          --         --        --   --     20,946  4 min    boundary_rtl.rst
55   koala_mie   3_5        -284.4    -21,083     --         --        --   --     --      25 min   boundary_rtl.rst
56   koala_mie   3_5        -66.3     -440        --         --        --   66%    --      31 min   top_clock_tree.rst
57   koala_mie   4_1        --        --          --         --        --   --     --      --       top_clock_tree.rst
58   koala_mie   4_1        -259.2    --          -7.48      --        --   --     --      11 min   top_clock_tree.rst
59   koala_mie   4_1        -261.9    --          -4.27      --        --   --     --      11 min   top_clock_tree.rst
60   koala_mie   3_5        -177.9    -1,699      --         --        --   66%    58,653  30 min   seq_retiming.rst
61   koala_bank  synthesis  --        --          --         --        --   --     46,881  2 min    bank_line_register.rst
62   koala_bank  6_final    -81.1     -21,612     -26.37     --        0    60%    46,881  --       rtl_drop.rst
63   koala_mac   6_final    -2.29     -4.52       -0.31      --        0    --     20,946  60 min   rtl_drop.rst
64   koala_mie   5_1        -101.5    --          -19.6      0         --   --     --      63 min   rtl_drop.rst
65   koala_bank  4_1        -95.2     --          -7.79      --        --   56%    46,881  28 min   port_budgets.rst
66   koala_mac   6_final    -2.29     -4.52       -0.31      --        0    59%    20,946  48 min   port_budgets.rst
67   koala_mie   4_1        -8.22     --          +2.16      --        --   --     --      34 min   port_budgets.rst
68   koala_bank  6_final    -20.46    -69.3       -6.03      --        0    58%    46,881  101 min  partition_closure.rst
69   koala_mac   6_final    +27.66    0           --         --        0    58%    20,946  61 min   partition_closure.rst
70   koala_mie   5_1        -44.34    -47.6       met        0         --   --     73,530  80 min   top_setup_repair.rst
71   koala_mac   6_final    +26.22    0           --         --        0    58%    20,946  54 min   partition_closure.rst
72   koala_bank  eco        +5.90     0           +4.27      --        0    58%    46,881  29 min   partition_closure.rst
73   koala_mie   6_final    -51.53    -1,302      -11.23     --        0    --     73,530  102 min  top_route.rst
74   koala_mie   eco        -9.76     -53.0       met        --        0    --     --      62 min   top_route.rst
75   koala_mie   eco2       -78.03    -84.6       -1.74      --        0    --     --      57 min   top_route.rst
76   koala_mie   3_5        -138.3    -7,925      --         --        --   67%    69,339  15 min   top_slab.rst
77   koala_mie   6_final    -54.02    -892.0      -0.56      0         0    --     83,649  135 min  top_slab.rst
78   koala_mac   6_final    +26.22    0           --         --        0    58%    20,946  20 min   top_slab.rst
79   koala_bank  eco        +5.90     0           +4.27      --        0    58%    46,881  79 min   top_slab.rst
80   koala_mie   eco        -13.10    -26.1       +5.80      --        0    --     84,276  70 min   top_slab.rst
81   koala_mie   eco2       --        --          --         --        --   --     --      --       top_slab.rst
82   koala_bank  eco        +12.25    0           +7.1       --        0    58%    46,869  79 min   release.rst
83   koala_mac   6_final    +26.22    0           --         --        0    58%    20,946  79 min   release.rst
84   koala_mie   4_1        -66.63    --          +1.89      --        --   --     --      25 min   release.rst
85   koala_mie   6_final    -20.03    -56.0       -3.50      0         0    67%    --      104 min  release.rst
86   koala_mie   eco        -2.97     -5.5        met        --        0    67%    76,536  51 min   release.rst
87   koala_mie   eco        -2.68     -4.9        -4.52      --        0    --     --      52 min   top_eco_terms.rst
88   koala_mie   eco        +10.29    0           +6.75      --        0    --     84,021  49 min   top_eco_terms.rst
89   koala_mac   6_final    +228.33   0           -48.58     --        --   --     20,946  33 min   flow_terms.rst
90   koala_bank  eco        +12.19    0           +7.58      --        0    58%    46,869  75 min   release_1_2.rst
91   koala_mac   6_final    +26.22    0           +2.15      --        0    58%    20,946  32 min   release_1_2.rst
92   koala_mie   5_1        -12.31    -12.3       +5.53      0         --   --     82,540  54 min   release_1_2.rst
93   koala_mie   3_5        -67.28    -1,018.9    --         --        --   66%    --      --       east_strip.rst
94   koala_bank  eco        +4.59     0           +6.48      --        0    59%    48,110  99 min   release_1_3.rst
95   koala_mac   6_final    +26.22    0           +2.15      --        0    58%    20,946  24 min   release_1_3.rst
96   koala_mie   5_1        -93.97    -151.6      +3.02      0         --   66%    --      80 min   release_1_3.rst
97   koala_mie   3_5        -267.13   -34,147.6   --         --        --   67%    --      --       release_1_3.rst
98   koala_bank  eco        +4.59     0           +6.48      --        0    59%    48,110  97 min   release_1_3.rst
99   koala_mac   6_final    +26.22    0           +2.15      --        0    58%    20,946  20 min   release_1_3.rst
100  koala_mie   6_final    -72.25    -1,337.5    -6.43      0         0    68%    85,798  193 min  release_1_3.rst
101  koala_mie   eco        +4.70     0           +5.09      --        0    68%    86,402  91 min   release_1_3.rst
102  koala_mie   eco        -0.49     -0.5        +7.75      --        0    68%    86,493  68 min   release_1_3.rst
103  koala_mie   3_5        -125.22   -18,797.9   --         --        --   67%    --      23 min   release_1_3.rst
104  koala_mie   3_5        -95.55    -915.6      --         --        --   67%    74,234  25 min   release_1_3.rst
105  koala_bank  eco        +4.59     0           +6.48      --        0    59%    48,110  201 min  release_1_3.rst
106  koala_mac   6_final    +26.22    0           +2.15      --        0    58%    20,946  49 min   release_1_3.rst
107  koala_mie   3_5        -96.83    -8,252.0    --         --        --   67%    74,593  32 min   release_1_3.rst
108  koala_bank  eco        +4.59     0           +6.48      --        0    59%    48,110  99 min   release_1_3.rst
109  koala_mac   6_final    +26.22    0           +2.15      --        0    58%    20,946  22 min   release_1_3.rst
110  koala_mie   3_5        -346.20   -114,078.0  --         --        --   67%    --      26 min   top_west_port.rst
111  koala_mie   3_5        -96.83    -8,252.0    --         --        --   67%    74,593  19 min   top_west_port.rst
112  koala_mie   6_final    -25.26    -93.5       -4.71      0         0    68%    89,150  180 min  release_1_3.rst
===  ==========  =========  ========  ==========  =========  ========  ===  =====  ======  =======  ===================

Cells are leaf cells as synthesized, or placed cells without taps after
placement. WNS and TNS of a 4_1 row are after setup and hold repair against
the built tree. Runs 8 and 10 reached 3_5 with +75.0 ps and +73.4 ps.

Run 11 was stopped after 30 minutes in synthesis, on combinational loops in
the sequencer. The top's utilization counts the five partitions.
Run 20 was stopped in global placement, whose overflow rose again from 0.19
to 0.67 after iteration 2,400.
The bank abstract was written again during runs 25 and 26, and runs 27 and
28 also read the top's constraints with ``test_mode`` held at 0 and four
periods for the setup paths from ``scan_en``, so runs 27 and 28 compare only
with each other.
Rows 29 and 33 give the flow's final report, with overflow at global route
and DRC as the detailed router's count. Run 29 started from run 10's
placement, and runs 30 to 32 from run 17's. Run 33 is run 32's tree routed.
Run 34 is a series of clock trees of the top, from the placements of runs
25 and 26, each stopped once the partitions' clock pins were hung. Run 35 is
the timing ECO of run 33 (variant eco), whose hold figure is from before the
ECO, which repaired setup only. Run 36 gives the figures after the tree and
the overflow of the first global-routing pass, which was stopped. Run 37
stopped at the final report, whose power check found the tag SRAMs' rails
unconnected (PSM-0069). The WNS and TNS of runs 38 to 40 are after detailed
placement, and their overflow is from a global route of the placed database
outside the flow, after one pass (runs 38 and 39) or ten (run 40). Run 42
is the top with the deadlock fixes, from synthesis to its final report, with
the bank views of run 35 and the MAC views of run 29. Run 43 is the timing
ECO of run 41 (variant eco). The hold figures of rows 41 to 43 are the flow's
final report at the fast corner. Run 44 is the bank with its clock pin at the
east end of the pin edge, and its hold figure is the flow's final report at
the fast corner. Run 45 is a trial of the top's new flow settings on the RTL
of run 42 with the bank views of run 43; its WNS, TNS and hold are after the
tree, and it was stopped in detailed routing. Runs 46 to 48 retime the
sequencer and stop after detailed placement, with the partition views of run
42. Run 50 is the timing ECO of run 44 (variant eco) with hold repair and one
threshold swap; its hold figure is the flow's final report at the fast
corner before the swap, and sign-off passes hold after it. Run 49 is the top
on the retimed RTL; it placed at -38.8 ps (TNS -893 ps) and read -285.9 ps
on the global route's parasitics. Its first detailed route was killed for want
of memory in the fourth pass, and the second, from the saved global route,
ended without violations; its row gives the flow's final report, with hold at
the fast corner. Run 51 is the timing ECO of run 49 (variant eco); its row gives the ECO's own
analysis after setup sizing and hold repair with the bank views of run 50, and
its detailed route stopped on DRT-1231 in every attempt. Run 52 is the bank with its tag block moved and the tag
channel's straps, from its floorplan on the netlist of run 44 to its timing
ECO and threshold swap; its row gives the final report after the ECO, whose
hold figure sign-off reads as +5.3 ps at the fast corner. Run 53 is the bank's
synthesis at ``REPACK_WIDTH`` 8. Run 54 takes the MAC partition through
synthesis, floorplan and the first global placement with its scan stitching,
and run 55 the top, on the bank and MAC views of runs 52 and 29, to detailed
placement, both with the key registers kept off the chains. All three are on
the RTL of commit eab104c, and run 55 used 3 threads where run 49 used 8.

Run 56 places run 49's netlist again from its global placement without pins,
with the core clock pin moved beside the MAC slab. Run 57 is a series of
seven clock trees of the top outside the flow, on the placements of runs 49
and 56, each stopped after the clock budget without hold repair. Runs 58 and
59 are the top's tree step on run 56's placement with the designed trunk and
taps; their WNS and hold are the flow's after hold repair, and their TNS was
not reported.

Run 60 places the top of commit 14aa271, whose sequencer takes its late
decisions from flops, to detailed placement with the partitions' base views
and one thread, with synthesis included in its time.

Two records analyse the databases of runs 49 and 51 outside the flow:
``top_band_slew.rst`` the band's long nets that broke the slew limit, and
``top_eco_pin_access.rst`` the scan enable pin on which the ECO's route
stopped.

Runs 65 to 67 rebuild the three levels of the drop on a new machine, with the
budgets of run 49. Run 65 stops after the bank's tree and run 66 repeats run
63 to the same figures. Run 67 takes the top to its tree with the
partitions' views of runs 65 and 66 at their trees, and its flat timing sets
the port budgets again (``port_budgets.rst``); its row gives the flow's
figures after the tree, with setup repair at the top for the first time
since run 42.

Runs 68 to 72 are on the budgets that run 67 set. Run 68 is the bank, whose
row gives the flow's final report before its timing ECO, and run 72 that
ECO again with the flow's dont-use list (``partition_closure.rst``). Run 69
is the MAC, whose sign-off found three pins over the slew limit, and run 71
the MAC again with a slew margin. Run 70 is the top from run 67's tree
through global routing with the bank views of run 68 at its tree
(``top_setup_repair.rst``); its hold column says that the repair met its
8 ps margin.

Run 73 routes run 70's global route in detail with the final views of the
bank of run 72 and the MAC of run 71, and its row gives the flow's final
report, with hold at the fast corner. Run 74 is its timing ECO (variant
``eco``), whose row gives the flow's final report after it, and whose time
runs from the start of the ECO to its database (``top_route.rst``). Run 75
is a second round of that ECO (variant ``eco2``), which was set aside.

Runs 76 and 77 build the top from synthesis with the lane buffers at the MAC
slab (``top_slab.rst``). Run 76 was stopped in its tree step, and its row
gives detailed placement. Run 77 starts again from run 76's global placement,
and its row gives the flow's final report, with hold at the fast corner and
its time the sum of its steps from the resize step to the final report,
without the detailed route that was killed. Runs 78 and 79 are
``make signoff``'s partition builds from a clean checkout of commit 088fdf9
in an empty build folder, side by side: 79 minutes for both, with the bank's
ECO and every view. They repeat the figures of runs 71 and 72, and both
pass sign-off. Their rows give the time of each flow. Run 80 is the timing
ECO of run 77, whose row gives the flow's final report after it. Run 81, a
second ECO round on run 80, was stopped in its detailed route, after its
repair had resized only 2 cells.

Runs 82 to 86 are the release build (``release.rst``). Runs 82 and 83 are
``make signoff``'s partition flows on the RTL with the IN-5 fix, side by
side, whose rows give the flow's final report (the bank's after its ECO) and
the time of both. Run 84 is the top's first try, stopped after its tree on
one path from ``scan_in[3]`` whose port buffer placement had left far from
its pins. Run 85 is the top from synthesis at commit 4aa9f1d, with the
placement-buffer step and the flow's reset timing, whose row gives the
flow's final report, with hold at the fast corner (11 endpoints). Run 86 is
its timing ECO, whose row gives the flow's final report after it, and whose
cell count is sign-off's.

Runs 87 and 88 are timing ECOs of run 85 on sign-off's terms
(``top_eco_terms.rst``): run 87 gives the registers behind partition outputs
their 33 ps of setup uncertainty back, extracts with the vias' resistance and
buffers two scan inputs and three clock pins; run 88 is a second round on
run 87's extracted wires. Their rows give the flow's final report after each.

Release 1.1 (``release_1_1.rst``) signs off runs 82, 83 and 88 and adds no
flow run: ``make signoff`` kept every stage and both ECOs by their stamps.
Two tries before it ran flows that were stopped or thrown away: the bank's
ECO once more (the same netlist and DEF as run 82's, byte for byte, once
run alone after the kernel had killed a first try for memory), and the top
from synthesis up to its clock tree, started by the new dates of the bank's
views; neither has a row.

Runs 89 to 92 are release 1.2's build from an empty folder on a new machine
(``release_1_2.rst``), with the flow's constraints and parasitics on
sign-off's terms (``flow_terms.rst``). Run 89 is the MAC's first build, whose
final report read the slow corner with no parasitics (a named SPEF read for
each corner); its row gives that report, with hold at SS, and its results
were removed when the fix changed its stamp. Run 90 is the bank with its ECO,
whose detailed route was killed twice for memory and started again from its
saved global route; its row gives the final report after the ECO, with hold
at FF, and its time the sum of the logged steps of the last attempt. Run 91
is the MAC built again, whose row gives the final report with hold at FF.
Run 92 is the top from synthesis in ``make signoff SIGNOFF_FLAGS=--release``
at commit 0724238; its row gives the flow's figures after the repair at
global routing, where its detailed route was running when this was written,
and its time runs from synthesis to the end of global routing. It placed at
-101.3 ps (TNS -649.5 ps) and read setup +18.36 ps and hold +0.37 ps after
the tree. Run 93 places run 92's floorplan with the east port registers
fixed beside their pins, at 4 threads where run 92 used 12
(``east_strip.rst``).

Runs 94 to 97 are release 1.3's (``release_1_3.rst``). Run 94 is the bank
with its ECO and run 95 the MAC, both from synthesis at commit a13b717 side
by side at 8 threads, with the final report's figures (hold at FF) and the
time from synthesis to the last step. Run 96 is the top from synthesis in
``make signoff SIGNOFF_FLAGS=--release`` at commit 480df00, stopped in its
detailed route when the RTL changed; its row gives the flow's figures after
the repair at global routing, its utilization after placement, and its
time from synthesis to the end of global routing. Run 97 is the top of
commit b0fdd6a from synthesis, stopped in its clock tree stage; its row
gives detailed placement.
Runs 98 and 99 build the bank with its ECO and the MAC again from synthesis
at commit 374a21a, side by side at 8 threads, into an empty build folder on
a new machine. Their RTL is that of runs 94 and 95, and every figure of
their rows equals those runs'.
Run 100 is the top of commit 9c3dee0 from synthesis to its final report,
with the partitions of runs 98 and 99, at 12 threads. Runs 101 and 102 are
its two timing ECO rounds, started again at commit 46eae78 after the first
attempt was cut off. Run 103 places a retimed injection choice that was not
merged.
Run 104 is the top of commit 9f5ee97 from synthesis, with split clock gates
and HB1xp67 hold buffers, at 12 threads beside a CI run; its row gives
detailed placement. It was in global routing when the session that ran it
ended, and its build folder was lost with the machine.
Runs 105 and 106 are ``make -j2 signoff-flow-bank signoff-flow-mac`` at
commit 2f2b649 in an empty build folder, side by side at 8 threads each
and beside the function tests for their first hour. They repeat runs 98 and
99 exactly. Run 107 is the top of commit 2f2b649 from synthesis at 12
threads, with the partitions of runs 105 and 106.
Runs 108 and 109 are ``make -j2 signoff-flow-bank signoff-flow-mac`` at
commit 73e2cd2 in an empty build folder on a new machine, at 8 threads each.
They repeat runs 105 and 106 exactly; the times are this machine's. Run 110
places the top of 73e2cd2 on views that the bank and the MAC wrote from
their own detailed placements, as CI builds them, at 6 threads; those views
carry no clock tree, so its WNS and TNS (an estimate on its ``3_place.odb``)
measure the partitions' boundary and not the top. Run 111 is the top of
commit 8658567 with the partitions of runs 108 and 109 at 12 threads,
stopped in its tree stage; its detailed placement repeats run 107's. Run
112 is the top of commit b18ddbe from synthesis to its final report at 12
threads, with the partitions of runs 108 and 109; its two ECO rounds were
cut off by the end of the session.
