.. ===========================================================================
.. spare_map_4way.rst : free spare cells of the routed layout, generated
.. ===========================================================================

===========================================
Balkhash-TMU spare map, four-way derivative
===========================================

Written by ``scripts/spare_map.py`` from the routed layout of commit af6195c-dirty;
do not edit. The position is the group's south-west corner, and each kind
column gives the cells of that kind that are still free. A flop on a gated
leaf runs only while that gate is open.

In use: none.

Free in all: 56 dff, 136 nand2, 136 nor2, 136 inv, 68 aoi21, 68 oai21, 68 mux2, 68 xor2, 68 buf, 68 delay, 68 antenna.

=====  =======  =======  ==================  ===  =====  ====  ===  =====  =====  ====  ====  ===  =====  =======
Group  x (um)   y (um)   Flop clock          dff  nand2  nor2  inv  aoi21  oai21  mux2  xor2  buf  delay  antenna
=====  =======  =======  ==================  ===  =====  ====  ===  =====  =====  ====  ====  ===  =====  =======
0      120.00   22.68    -                   0    2      2     2    1      1      1     1     1    1      1
1      1720.32  22.68    -                   0    2      2     2    1      1      1     1     1    1      1
2      1980.00  83.16    -                   0    2      2     2    1      1      1     1     1    1      1
3      10.08    98.28    -                   0    2      2     2    1      1      1     1     1    1      1
4      360.00   98.28    clk                 1    2      2     2    1      1      1     1     1    1      1
5      1760.16  98.28    -                   0    2      2     2    1      1      1     1     1    1      1
6      709.92   136.08   gated (_00431_)     1    2      2     2    1      1      1     1     1    1      1
7      1060.32  136.08   clk                 1    2      2     2    1      1      1     1     1    1      1
8      1410.24  136.08   clk                 1    2      2     2    1      1      1     1     1    1      1
9      420.00   162.54   gated (_00441_)     1    2      2     2    1      1      1     1     1    1      1
10     760.32   162.54   gated (_00441_)     1    2      2     2    1      1      1     1     1    1      1
11     1120.32  162.54   gated (_00441_)     1    2      2     2    1      1      1     1     1    1      1
12     1680.00  181.44   gated (_00441_)     1    2      2     2    1      1      1     1     1    1      1
13     1940.16  200.34   -                   0    2      2     2    1      1      1     1     1    1      1
14     185.28   272.16   gated (_00417_)     1    2      2     2    1      1      1     1     1    1      1
15     1934.88  272.16   -                   0    2      2     2    1      1      1     1     1    1      1
16     535.20   306.18   gated (_00432_)     1    2      2     2    1      1      1     1     1    1      1
17     885.12   306.18   gated (_00443_)     1    2      2     2    1      1      1     1     1    1      1
18     1235.04  306.18   clk                 1    2      2     2    1      1      1     1     1    1      1
19     1584.96  306.18   gated (_00443_)     1    2      2     2    1      1      1     1     1    1      1
20     600.00   321.30   clk                 1    2      2     2    1      1      1     1     1    1      1
21     940.32   321.30   clk                 1    2      2     2    1      1      1     1     1    1      1
22     1300.32  321.30   gated (_00454__r1)  1    2      2     2    1      1      1     1     1    1      1
23     2020.32  442.26   -                   0    2      2     2    1      1      1     1     1    1      1
24     10.08    449.82   clk                 1    2      2     2    1      1      1     1     1    1      1
25     360.00   449.82   hclk                1    2      2     2    1      1      1     1     1    1      1
26     1760.16  449.82   gated (_00437__r1)  1    2      2     2    1      1      1     1     1    1      1
27     709.92   472.50   clk                 1    2      2     2    1      1      1     1     1    1      1
28     1060.32  472.50   gated (_00433_)     1    2      2     2    1      1      1     1     1    1      1
29     1410.24  472.50   clk                 1    2      2     2    1      1      1     1     1    1      1
30     400.32   502.74   clk                 1    2      2     2    1      1      1     1     1    1      1
31     760.32   502.74   gated (_00455__r1)  1    2      2     2    1      1      1     1     1    1      1
32     1120.32  502.74   gated (_00445_)     1    2      2     2    1      1      1     1     1    1      1
33     1680.00  540.54   clk                 1    2      2     2    1      1      1     1     1    1      1
34     1980.00  601.02   gated (_00459_)     1    2      2     2    1      1      1     1     1    1      1
35     185.28   623.70   hclk                1    2      2     2    1      1      1     1     1    1      1
36     1934.88  623.70   clk                 1    2      2     2    1      1      1     1     1    1      1
37     535.20   642.60   gated (_00447_)     1    2      2     2    1      1      1     1     1    1      1
38     885.12   642.60   clk                 1    2      2     2    1      1      1     1     1    1      1
39     1235.04  642.60   clk                 1    2      2     2    1      1      1     1     1    1      1
40     1584.96  642.60   gated (_00447_)     1    2      2     2    1      1      1     1     1    1      1
41     10.08    797.58   gated (_00421_)     1    2      2     2    1      1      1     1     1    1      1
42     360.00   797.58   clk                 1    2      2     2    1      1      1     1     1    1      1
43     709.92   797.58   clk                 1    2      2     2    1      1      1     1     1    1      1
44     1060.32  797.58   gated (_00470_)     1    2      2     2    1      1      1     1     1    1      1
45     1410.24  797.58   clk                 1    2      2     2    1      1      1     1     1    1      1
46     1760.16  797.58   gated (_00435_)     1    2      2     2    1      1      1     1     1    1      1
47     2020.32  801.36   gated (_00439_)     1    2      2     2    1      1      1     1     1    1      1
48     185.28   975.24   clk                 1    2      2     2    1      1      1     1     1    1      1
49     535.20   975.24   gated (_00467_)     1    2      2     2    1      1      1     1     1    1      1
50     885.12   975.24   gated (_00475_)     1    2      2     2    1      1      1     1     1    1      1
51     1235.04  975.24   clk                 1    2      2     2    1      1      1     1     1    1      1
52     1584.96  975.24   gated (_00430_)     1    2      2     2    1      1      1     1     1    1      1
53     1934.88  975.24   gated (_00439_)     1    2      2     2    1      1      1     1     1    1      1
54     1960.32  1062.18  -                   0    2      2     2    1      1      1     1     1    1      1
55     10.08    1149.12  -                   0    2      2     2    1      1      1     1     1    1      1
56     360.00   1149.12  clk                 1    2      2     2    1      1      1     1     1    1      1
57     709.92   1149.12  gated (_00466_)     1    2      2     2    1      1      1     1     1    1      1
58     1060.32  1149.12  gated (_00448_)     1    2      2     2    1      1      1     1     1    1      1
59     1410.24  1149.12  gated (_00435_)     1    2      2     2    1      1      1     1     1    1      1
60     1760.16  1149.12  gated (_00449_)     1    2      2     2    1      1      1     1     1    1      1
61     2000.16  1220.94  -                   0    2      2     2    1      1      1     1     1    1      1
62     180.00   1281.42  gated (_00460_)     1    2      2     2    1      1      1     1     1    1      1
63     520.32   1281.42  gated (_00460_)     1    2      2     2    1      1      1     1     1    1      1
64     880.32   1281.42  clk                 1    2      2     2    1      1      1     1     1    1      1
65     1220.16  1281.42  -                   0    2      2     2    1      1      1     1     1    1      1
66     1580.16  1281.42  clk                 1    2      2     2    1      1      1     1     1    1      1
67     1740.00  1281.42  clk                 1    2      2     2    1      1      1     1     1    1      1
=====  =======  =======  ==================  ===  =====  ====  ===  =====  =====  ====  ====  ===  =====  =======
