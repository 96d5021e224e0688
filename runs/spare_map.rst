.. ===========================================================================
.. spare_map.rst : free spare cells of the routed layout, generated
.. ===========================================================================

======================
Balkhash-TMU spare map
======================

Written by ``scripts/spare_map.py`` from the routed layout of commit af6195c-dirty;
do not edit. The position is the group's south-west corner, and each kind
column gives the cells of that kind that are still free. A flop on a gated
leaf runs only while that gate is open.

In use: none.

Free in all: 48 dff, 112 nand2, 112 nor2, 112 inv, 56 aoi21, 56 oai21, 56 mux2, 56 xor2, 56 buf, 56 delay, 56 antenna.

=====  =======  =======  ==================  ===  =====  ====  ===  =====  =====  ====  ====  ===  =====  =======
Group  x (um)   y (um)   Flop clock          dff  nand2  nor2  inv  aoi21  oai21  mux2  xor2  buf  delay  antenna
=====  =======  =======  ==================  ===  =====  ====  ===  =====  =====  ====  ====  ===  =====  =======
0      10.08    11.34    -                   0    2      2     2    1      1      1     1     1    1      1
1      1760.16  11.34    -                   0    2      2     2    1      1      1     1     1    1      1
2      160.32   22.68    -                   0    2      2     2    1      1      1     1     1    1      1
3      360.00   136.08   gated (_00335_)     1    2      2     2    1      1      1     1     1    1      1
4      709.92   136.08   gated (_00346_)     1    2      2     2    1      1      1     1     1    1      1
5      1060.32  136.08   gated (_00346_)     1    2      2     2    1      1      1     1     1    1      1
6      1410.24  136.08   gated (_00335_)     1    2      2     2    1      1      1     1     1    1      1
7      1540.32  139.86   gated (_00335_)     1    2      2     2    1      1      1     1     1    1      1
8      1840.32  181.44   -                   0    2      2     2    1      1      1     1     1    1      1
9      185.28   185.22   gated (_00317_)     1    2      2     2    1      1      1     1     1    1      1
10     535.20   185.22   gated (_00354__r1)  1    2      2     2    1      1      1     1     1    1      1
11     885.12   185.22   gated (_00353__r1)  1    2      2     2    1      1      1     1     1    1      1
12     1235.04  185.22   gated (_00344_)     1    2      2     2    1      1      1     1     1    1      1
13     1584.96  185.22   gated (_00354__r1)  1    2      2     2    1      1      1     1     1    1      1
14     10.08    362.88   clk                 1    2      2     2    1      1      1     1     1    1      1
15     360.00   362.88   gated (_00353__r2)  1    2      2     2    1      1      1     1     1    1      1
16     440.16   362.88   gated (_00344__r1)  1    2      2     2    1      1      1     1     1    1      1
17     709.92   362.88   clk                 1    2      2     2    1      1      1     1     1    1      1
18     780.00   362.88   gated (_00355__r2)  1    2      2     2    1      1      1     1     1    1      1
19     1060.32  362.88   gated (_00331__r1)  1    2      2     2    1      1      1     1     1    1      1
20     1140.00  362.88   gated (_00334_)     1    2      2     2    1      1      1     1     1    1      1
21     1410.24  362.88   gated (_00334_)     1    2      2     2    1      1      1     1     1    1      1
22     1760.16  362.88   gated (_00336_)     1    2      2     2    1      1      1     1     1    1      1
23     1840.32  521.64   -                   0    2      2     2    1      1      1     1     1    1      1
24     185.28   536.76   clk                 1    2      2     2    1      1      1     1     1    1      1
25     535.20   536.76   clk                 1    2      2     2    1      1      1     1     1    1      1
26     885.12   536.76   gated (_00333_)     1    2      2     2    1      1      1     1     1    1      1
27     1235.04  536.76   gated (_00333_)     1    2      2     2    1      1      1     1     1    1      1
28     1584.96  536.76   gated (_00331_)     1    2      2     2    1      1      1     1     1    1      1
29     580.32   540.54   gated (_00333_)     1    2      2     2    1      1      1     1     1    1      1
30     920.16   540.54   gated (_00333_)     1    2      2     2    1      1      1     1     1    1      1
31     1280.16  540.54   clk                 1    2      2     2    1      1      1     1     1    1      1
32     10.08    710.64   gated (_00322_)     1    2      2     2    1      1      1     1     1    1      1
33     360.00   710.64   clk                 1    2      2     2    1      1      1     1     1    1      1
34     709.92   710.64   clk                 1    2      2     2    1      1      1     1     1    1      1
35     1060.32  710.64   clk                 1    2      2     2    1      1      1     1     1    1      1
36     1410.24  710.64   clk                 1    2      2     2    1      1      1     1     1    1      1
37     1760.16  710.64   gated (_00340_)     1    2      2     2    1      1      1     1     1    1      1
38     1820.16  880.74   gated (_00349_)     1    2      2     2    1      1      1     1     1    1      1
39     185.28   884.52   clk                 1    2      2     2    1      1      1     1     1    1      1
40     535.20   884.52   gated (_00368_)     1    2      2     2    1      1      1     1     1    1      1
41     885.12   884.52   clk                 1    2      2     2    1      1      1     1     1    1      1
42     1235.04  884.52   clk                 1    2      2     2    1      1      1     1     1    1      1
43     1584.96  884.52   gated (_00357_)     1    2      2     2    1      1      1     1     1    1      1
44     10.08    1062.18  -                   0    2      2     2    1      1      1     1     1    1      1
45     360.00   1062.18  gated (_00350_)     1    2      2     2    1      1      1     1     1    1      1
46     709.92   1062.18  gated (_00371_)     1    2      2     2    1      1      1     1     1    1      1
47     1060.32  1062.18  gated (_00363_)     1    2      2     2    1      1      1     1     1    1      1
48     1410.24  1062.18  gated (_00348_)     1    2      2     2    1      1      1     1     1    1      1
49     1760.16  1062.18  gated (_00328_)     1    2      2     2    1      1      1     1     1    1      1
50     1740.00  1141.56  -                   0    2      2     2    1      1      1     1     1    1      1
51     140.16   1160.46  -                   0    2      2     2    1      1      1     1     1    1      1
52     500.16   1160.46  gated (_00358_)     1    2      2     2    1      1      1     1     1    1      1
53     840.00   1160.46  gated (_00358_)     1    2      2     2    1      1      1     1     1    1      1
54     1180.32  1160.46  gated (_00364_)     1    2      2     2    1      1      1     1     1    1      1
55     1540.32  1160.46  gated (_00328_)     1    2      2     2    1      1      1     1     1    1      1
=====  =======  =======  ==================  ===  =====  ====  ===  =====  =====  ====  ====  ===  =====  =======
