Runs
====

1. Table
--------

Runs up to placement were timed at the slow corner (slow_1p08V_125C) with ideal clocks, 5%
derates and the functional constraints. From the clock tree stage on, clocks are propagated and
both the slow and the fast corner (fast_1p32V_m40C) are loaded, so that WNS and TNS are the slow
corner's setup figures and Hold is the fast corner's worst hold slack. Overflow is the global
router's last overflow count, in tracks, up to T32, and from T33 on the edges over capacity in
its final report by layer (run record, Top global route without overflow), and DRC the
detailed router's violation count. An ECO run routes only the nets that it touched, incrementally, and gives no overflow
count. Rows S58 to S111 of the slice's global route are each routed three times with the slice's
south pins a pitch west, in place and a pitch east: Overflow gives the worst of the three first
routes in tracks, and the change column all three. Area is the design
area that the stage reports, macros included. Runs named in a record below decided a change of
the flow, and trial runs that were not kept are marked so.

=====  =======  =========  =========  ========  ========  =====  ========  ======  ==========  =================================
Run    Commit   Level      Stage      WNS (ns)  TNS (ns)  Hold   Overflow  DRC     Area (um2)  Change
=====  =======  =========  =========  ========  ========  =====  ========  ======  ==========  =================================
S1     4c565ee  ela_slice  placement  -0.22     -0.85     --     --        --      986,120     first full RTL, 1200 um slice
S2     d512bb9  ela_slice  placement  +0.30     0.00      --     --        --      986,137     registers at macro pins
T1     d512bb9  ela_top    placement  -1.36     -13.39    --     --        --      6,323,678   first full RTL, 2600 um die
T2     2f25010  ela_top    placement  +0.66     0.00      --     --        --      6,322,205   timing-driven placement
S3     2f25010  ela_slice  placement  -4.02     -33.69    --     --        --      989,038     timing-driven, not kept
S4     2f25010  ela_slice  placement  -0.92     -0.92     --     --        --      985,739     RTL update, no slew limit
S5     2f25010  ela_slice  placement  +0.13     0.00      --     --        --      998,054     0.75 ns repair slew limit
T3     2f25010  ela_top    placement  +0.46     0.00      --     --        --      6,342,996   0.75 ns repair slew limit
S6     75e1203  ela_slice  placement  +0.30     0.00      --     --        --      1,004,538   derived 1032 x 1200 um slice
T4     75e1203  ela_top    placement  +0.17     0.00      --     --        --      5,537,438   2264 x 2600 um die
T5     e3ad927  ela_top    placement  -0.45     -1.85     --     --        --      5,530,923   300 um band, stacked log memories
S7     1ece851  ela_slice  placement  -0.04     -0.04     --     --        --      1,006,093   scan ports bounded in func
T6     1ece851  ela_top    placement  +0.64     0.00      --     --        --      5,531,195   scan ports bounded in func
S8     2aa24c1  ela_slice  placement  -0.04     -0.04     --     --        --      1,006,093   shift bounds, slice RTL b135a8c
T7     2aa24c1  ela_top    placement  +0.75     0.00      --     --        --      5,530,041   shift bounds, slice RTL b135a8c
T8     194f516  ela_top    placement  +0.75     0.00      --     --        --      5,530,001   slices joined to the top grid
S9     fda95fc  ela_slice  placement  +0.57     0.00      --     --        --      1,006,349   reset and scan enable trees
T9     fda95fc  ela_top    placement  +0.75     0.00      --     --        --      5,536,141   trees, fences on whole rows
S10    7351b5a  ela_slice  clock      +0.43     0.00      +0.10  --        --      1,025,525   tree from the clock pin
T10    7351b5a  ela_top    clock      +0.87     0.00      +0.10  --        --      5,595,283   H-tree and dbg_clk tree
S11    2bda67d  ela_slice  global     --        --        --     48,641    --      --          trial, first layer shares
S12    2bda67d  ela_slice  global     -0.13     -0.27     +0.08  35,748    --      1,045,139   lower layer shares
S13    2bda67d  ela_slice  global     --        --        --     22,378    --      --          trial, 1190 um slice
S14    2bda67d  ela_slice  global     --        --        --     14,844    --      --          trial, 1190 um, lower shares
S15    2bda67d  ela_slice  global     --        --        --     59,097    --      --          trial, strips at 35%
S16    2bda67d  ela_slice  global     --        --        --     34,315    --      --          trial, strips at 20%
S17    2bda67d  ela_slice  final      +0.02     0.00      +0.09  35,748    47,662  1,045,139   detailed route stopped at 20 min
T11    7d17989  ela_top    global     -0.02     --        +0.08  8,021     --      --          trial on the S17 views
T12    7d17989  ela_top    final      -0.22     -0.41     +0.08  8,021     16,151  5,605,473   clean route-all on S17's views
S18    90d874b  ela_slice  final      -0.73     -1.74     +0.09  36,566    56,533  1,047,345   port buffers, larger tree buffers
S19    d6b1168  ela_slice  global     -2.03     -71.09    -0.06  32,425    --      1,050,865   band pins east of macros
S20    d6b1168  ela_slice  final      -2.40     -45.47    +0.03  32,425    53,755  1,050,865   clean route-all, 8 threads
T13    d6b1168  ela_top    final      -0.65     -8.18     +0.09  8,476     11,880  5,601,824   clean route-all on S20's views
S21    7674ab5  ela_slice  global     +0.07     0.00      +0.05  38        --      1,012,293   macro row, fenced crossbar
S22    7674ab5  ela_slice  route      --        --        --     38        0       --          detailed route, 4 threads
T14    7674ab5  ela_top    global     +0.05     0.00      +0.00  7,651     --      --          trial, east pins by slice pin
S23    7674ab5  ela_slice  final      +0.02     0.00      +0.10  38        0       1,012,293   extracted, GDS and routed views
S24    d6e159a  ela_slice  final      +0.02     0.00      +0.10  38        0       1,012,293   nets named apart from cells
S25    5495be4  ela_slice  final      +0.02     0.00      +0.10  38        0       1,012,293   scan output tie net renamed
T15    348d952  ela_top    global     +0.23     0.00      +0.10  962       --      5,594,588   log memories face, 5-row fences
S26    e3fd901  ela_slice  final      +0.13     0.00      +0.10  220       0       1,014,534   corner capacitance, ECO stage
T16    7aa00fd  ela_top    global     +0.39     0.00      +0.10  7         0       5,608,323   memories west, north pins ordered
T17    bfdb768  ela_top    final      +0.52     0.00      +0.11  59        0       5,607,066   routed on the rebuilt slice views
T18    ef7e10f  ela_top    final      +0.50     0.00      +0.11  0         0       5,607,068   Metal3 and Metal5 reserves lower
T19    2f2897c  ela_top    final      +0.55     0.00      +0.11  6         0       5,607,175   ECO stage, project build
T20    c48e493  ela_top    route      --        --        --     15        4       --          trial, TopMetal1 for the trunk
T21    c48e493  ela_top    route      --        --        --     6         1       --          trial, 10 um edge columns open
T22    3a86f6c  ela_top    final      +0.72     0.00      +0.11  5         0       --          edge pin bands open over slices
T23    3a86f6c  ela_top    final      +0.62     0.00      +0.10  5         0       --          trial, 30 um of edge pin bands
T24    9236216  ela_top    final      +0.62     0.00      +0.11  7         0       5,604,442   trunk columns 40 um wide
T25    a1b08bd  ela_top    final      +0.67     0.00      +0.10  11        0       5,602,174   slice Metal5 obstructions 0.03 um wider
T26    e2a4f72  ela_top    final      +0.51     0.00      +0.10  11        0       5,603,834   scan enable buffers at the slice pins
T27    85f9b6d  ela_top    final      +0.47     0.00      +0.10  11        0       5,603,842   trunk layer ranges, route mending
S27    ee91570  ela_slice  final      +0.13     0.00      +0.10  220       0       1,014,534   cell moved off a ring, not kept
T28    ee91570  ela_top    final      +0.37     0.00      +0.10  36        0       5,604,166   on S27's views, 7 layer faults
S28    dab8419  ela_slice  final      +0.13     0.00      +0.10  220       0       1,014,534   trial, S26's route, four threads
S29    3414ea8  ela_slice  final      +0.13     0.00      +0.10  220       0       1,014,534   trial, as S28 with the ring rule
S30    dab8419  ela_slice  final      +0.13     0.00      +0.10  220       0       1,014,541   trial, S26's ECO, four threads
S31    3414ea8  ela_slice  final      +0.13     0.00      +0.10  220       0       1,014,541   trial, as S30 with the ring rule
S32    04a8357  ela_slice  final      +0.16     0.00      +0.10  291       0       1,012,874   memories' Liberty from the kit
T29    bce8f76  ela_top    final      +1.01     0.00      +0.10  371       0       5,596,083   layers by construction, S32's views
T30    bce8f76  ela_top    final      +0.45     0.00      +0.11  248       0       5,606,712   as T29, on S26's views
S33    4b98081  ela_slice  final      +0.16     0.00      +0.10  291       0       1,012,874   ring rule above the ring's layer
T31    4b98081  ela_top    final      +1.01     0.00      +0.10  371       0       5,596,083   on S33's views, no wiring fault
T32    4b98081  ela_top    final      +0.45     0.00      +0.11  248       0       5,606,712   as T31, on S26's views
T33    08f7496  ela_top    final      +0.85     0.00      +0.10  0         0       5,610,736   edge pins, buffers, spacing, tracks
T34    08f7496  ela_top    final      +0.74     0.00      +0.11  0         0       5,601,140   as T33, on S26's views, 7 threads
T35    d6884d1  ela_top    final      +0.85     0.00      +0.10  0         0       5,610,802   as T33, delay cells at chain heads
T36    f507b5c  ela_top    ECO        +0.70     0.00      +0.10  --        0       5,610,952   ECO 1 on T35, STATUS.triggered
T37    78e9406  ela_top    final      +0.62     0.00      +0.10  0         0       5,596,871   ECO 1 in the RTL, S33's views
S34    9a08262  ela_slice  global     --        --        --     3,627     --      --          1.3 gating with probe gates, trial
S35    9a08262  ela_slice  global     --        --        --     585       --      --          probe gates fenced, trial
S36    9a08262  ela_slice  global     --        --        --     1,410     --      --          no probe gates, 7 threads, trial
S37    f9c3104  ela_slice  final      +0.11     0.00      +0.07  220       0       1,015,715   1.3 gating, pins follow fence
S38    f9c3104  ela_slice  global     --        --        --     1,833     --      --          south pins of 1.2, not kept
S39    f9c3104  ela_slice  global     --        --        --     1,286     --      --          fence at 66%, corner, not kept
S40    f9c3104  ela_slice  global     --        --        --     1,170     --      --          fence and pins of 1.2, not kept
T38    f9c3104  ela_top    final      +0.75     0.00      +0.10  2         0       5,600,064   1.3 gating, S37's views, not kept
T39    7d1f842  ela_top    final      +0.75     0.00      +0.10  2         0       5,600,075   T38 with diodes at ECO, not kept
T40    7d1f842  ela_top    final      +0.73     0.00      +0.10  2         0       5,599,211   log gates out of fences, not kept
T41    2f0d0c6  ela_top    final      +0.68     0.00      +0.10  0         0       5,605,006   log wrappers of 1.2, kept
S41    464eeb6  ela_slice  global     -1.06     --        --     57        --      --          7.5 ns, F1, row turned, trial
S42    464eeb6  ela_slice  global     --        --        --     240       --      --          select column at fence, not kept
S43    cc5b3e9  ela_slice  final      +0.13     0.00      +0.10  5         0       1,011,388   change registers mid band, kept
S43E   cc5b3e9  ela_slice  global     --        --        --     11        --      --          S43, south pins a pitch east
S43W   cc5b3e9  ela_slice  global     --        --        --     51        --      --          S43, south pins a pitch west
S44    cc5b3e9  ela_slice  global     -0.13     --        --     79        --      --          routability placement, not kept
S45    cc5b3e9  ela_slice  global     +0.03     --        --     5         --      --          150 rip-up rounds, not kept
S46    cc5b3e9  ela_slice  global     +0.07     --        --     12        --      --          fence at 75%, not kept
S47    cc5b3e9  ela_slice  global     +0.11     --        --     10        --      --          macros at the core top, not kept
S48    cc5b3e9  ela_slice  global     -0.46     --        --     537       --      --          flags in two bands, not kept
S49    cc5b3e9  ela_slice  global     --        --        --     363       --      --          select cells by byte, not kept
S50    cc5b3e9  ela_slice  global     --        --        --     19,545    --      --          comparators at fence, not kept
S51    cc5b3e9  ela_slice  global     --        --        --     9,983     --      --          comparators south-west, not kept
S52    cc5b3e9  ela_slice  global     -0.17     --        --     29        --      --          line register in strips, not kept
S53    cc5b3e9  ela_slice  global     +0.06     --        --     104       --      --          S49 and S52, not kept
S54    cc5b3e9  ela_slice  global     --        --        --     880       --      --          S53, toggled formed later, trial
S55    cc5b3e9  ela_slice  global     -1.35     --        --     442       --      --          S52, toggled formed later, trial
T42    cc5b3e9  ela_top    final      +0.45     0.00      +0.10  0         0       5,605,620   7.5 ns, S43's views, not kept
S56    6a0c07e  ela_slice  final      +0.05     0.00      +0.11  5         0       1,011,402   S43, Metal1 band at macros, kept
T43    6a0c07e  ela_top    final      +0.39     0.00      +0.10  0         0       5,601,189   7.5 ns, S56's views, kept
S57    6a0c07e  ela_slice  global     --        --        --     10        --      --          clock rule on the root, not kept
S58    3cbc520  ela_slice  global     --        --        --     51        --      --          trial 51/5/11 (W/M/E): 1.4 build's flow
S59    3cbc520  ela_slice  global     --        --        --     28        --      --          trial 28/18/14 (W/M/E): no cell padding
S60    3cbc520  ela_slice  global     --        --        --     29        --      --          trial 10/8/29 (W/M/E): placement to 5% overflow
S61    3cbc520  ela_slice  global     --        --        --     68        --      --          trial 68/26/18 (W/M/E): routability-driven placement
S62    3cbc520  ela_slice  global     --        --        --     40        --      --          trial 40/11/23 (W/M/E): route without slack weights
S63    3cbc520  ela_slice  global     --        --        --     123       --      --          trial 24/116/123 (W/M/E): 15 um kept free below mouths
S64    3cbc520  ela_slice  global     --        --        --     937       --      --          trial 655/503/937 (W/M/E): 150 um of mouths open to logic
S65    3cbc520  ela_slice  global     --        --        --     4,445     --      --          trial 4,445/29/422 (W/M/E): line register in strip fences
S66    3cbc520  ela_slice  global     --        --        --     8,315     --      --          trial 8,315/8,252/8,009 (W/M/E): comparator region at 80%
S67    3cbc520  ela_slice  global     --        --        --     537       --      --          trial 537/9/27 (W/M/E): crossbar fence at 76%
S68    3cbc520  ela_slice  global     --        --        --     102       --      --          trial 70/20/102 (W/M/E): fence from 8 um below probe window
S69    3cbc520  ela_slice  global     --        --        --     21        --      --          trial 21/19/12 (W/M/E): S68 at 76%
S70    3cbc520  ela_slice  global     --        --        --     238       --      --          trial 156/238/168 (W/M/E): probe window from 1.5%
S71    3cbc520  ela_slice  global     --        --        --     224       --      --          trial 136/224/17 (W/M/E): S69, south pins 144 um east
S72    3cbc520  ela_slice  global     --        --        --     25        --      --          trial 25/16/15 (W/M/E): S69, south pins of release 1.3
S73    3cbc520  ela_slice  global     --        --        --     15        --      --          trial 14/15/14 (W/M/E): S72 and S62
S74    3cbc520  ela_slice  global     --        --        --     23        --      --          trial 15/14/23 (W/M/E): S72 and S61
S75    3cbc520  ela_slice  global     --        --        --     55        --      --          trial 23/55/20 (W/M/E): S68, south pins of release 1.3
S76    3cbc520  ela_slice  global     --        --        --     294       --      --          trial 26/47/294 (W/M/E): 18.90 um taller, measure only
S77    3cbc520  ela_slice  global     --        --        --     145       --      --          trial 76/10/145 (W/M/E): 37.80 um taller, measure only
S78    3cbc520  ela_slice  global     --        --        --     251       --      --          trial 31/251/10 (W/M/E): S75, 18.90 um taller
S79    3cbc520  ela_slice  global     --        --        --     66        --      --          trial 66/9/14 (W/M/E): S75, 37.80 um taller
S80    3cbc520  ela_slice  global     --        --        --     108       --      --          trial 26/108/11 (W/M/E): S72, 37.80 um taller
S81    3cbc520  ela_slice  global     --        --        --     241       --      --          trial 10/241/41 (W/M/E): 48 um wider, measure only
S82    3cbc520  ela_slice  global     --        --        --     238       --      --          trial 11/19/238 (W/M/E): S68, 48 um wider
S83    3cbc520  ela_slice  global     --        --        --     18        --      --          trial 6/18/10 (W/M/E): 96 um wider, measure only
S84    3cbc520  ela_slice  global     --        --        --     386       --      --          trial 179/386/179 (W/M/E): signals on Metal2 to Metal4
S85    3cbc520  ela_slice  global     --        --        --     578       --      --          trial 294/315/578 (W/M/E): S84 and S68
S86    3cbc520  ela_slice  global     --        --        --     772       --      --          trial 772/218/211 (W/M/E): S84 and S72
S87    e49e3b7  ela_slice  global     --        --        --     456       --      --          trial 456/981/711 (W/M/E): toggle formed at comparators (RTL)
S88    e49e3b7  ela_slice  global     --        --        --     328       --      --          trial 107/328/30 (W/M/E): S87, fence at 64.5%
S89    3cbc520  ela_slice  global     --        --        --     141       --      --          trial 11/141/136 (W/M/E): 56.70 um taller, measure only
S90    3cbc520  ela_slice  global     --        --        --     204       --      --          trial 193/204/16 (W/M/E): 75.60 um taller, measure only
S91    3cbc520  ela_slice  global     --        --        --     102       --      --          trial 31/102/22 (W/M/E): 94.50 um taller, measure only
S92    3cbc520  ela_slice  global     --        --        --     20        --      --          trial 10/14/20 (W/M/E): 113.40 um taller, measure only
S93    3cbc520  ela_slice  global     --        --        --     31        --      --          trial 4/31/8 (W/M/E): S92, fence at 65%
S94    3cbc520  ela_slice  global     --        --        --     270       --      --          trial 33/270/56 (W/M/E): S90, fence at 65%
S95    3cbc520  ela_slice  global     --        --        --     14        --      --          trial 14/7/9 (W/M/E): S83, fence at 65%
S96    3cbc520  ela_slice  global     --        --        --     152       --      --          trial 32/101/152 (W/M/E): fence at 65%
S97    e49e3b7  ela_slice  global     --        --        --     43        --      --          trial 43/6/10 (W/M/E): Metal1 cut 90% in the fence
S98    e49e3b7  ela_slice  global     --        --        --     67        --      --          trial 67/10/9 (W/M/E): Metal1 cut 70% in the fence
S99    e49e3b7  ela_slice  global     --        --        --     147       --      --          trial 147/25/108 (W/M/E): macro row on the router's grid
S100   e49e3b7  ela_slice  global     --        --        --     680       --      --          trial 151/221/680 (W/M/E): south pins to 1,000 um
S101   e49e3b7  ela_slice  global     --        --        --     383       --      --          trial 305/383/138 (W/M/E): south pins to 870 um
S102   3cbc520  ela_slice  global     --        --        --     14        --      --          trial 14/10/8 (W/M/E): 151.20 um taller, measure only
S103   3cbc520  ela_slice  global     --        --        --     4         --      --          trial 3/4/4 (W/M/E): 189.00 um taller, measure only
S104   3cbc520  ela_slice  global     --        --        --     13        --      --          trial 13/1/9 (W/M/E): 113.40 um taller, 96 um wider, measure only
S105   af5d266  ela_slice  global     --        --        --     69        --      --          trial 21/20/69 (W/M/E): spares, six main-region clusters, free sites
S106   af5d266  ela_slice  placement  --        --        --     --        --      --          trial stopped: strip spare flops joined the crossbar fence
S107   af5d266  ela_slice  global     --        --        --     92        --      --          trial 34/92/13 (W/M/E): clusters locked and compact
S108   af5d266  ela_slice  global     --        --        --     57        --      --          trial 57/18/21 (W/M/E): three main-region clusters, 400 um
S109   af5d266  ela_slice  global     --        --        --     81        --      --          trial 15/81/35 (W/M/E): S108, spare resets as neighbours
S110   72d974e  ela_slice  global     --        --        --     20        --      --          20/14/15 (W/M/E): clusters in the strips only, 600 um
T44    72d974e  ela_top    final      --        --        --     2         --      --          trial: spare clusters, one beside the crossing
T45    7cefc0c  ela_top    final      --        --        --     0         0       --          spare clusters on the band's arms
S111   20cc74e  ela_slice  global     --        --        --     27        --      --          17/18/27 (W/M/E): S110 with 86 gate groups
T46    20cc74e  ela_top    global     --        --        --     1         --      --          trial: 123 gate groups, west pin over capacity
T47    74b94df  ela_top    route      --        --        --     0         3       --          68 gate groups under 2.0 ns, three shorts left
S112   48485c1  ela_slice  final      +0.09     0.00      +0.10  18        0       1,026,841   S111 built again, spares, kept
T48    48485c1  ela_top    final      +0.18     0.00      +0.10  0         0       5,616,844   T47 with a third router call, kept
T49    d68304a  ela_top    final      +0.49     0.00      +0.11  0         0       5,611,787   reset crossings mended, kept
T50    4cd0498  ela_top    final      +0.14     0.00      +0.10  0         0       5,607,558   FIFO pointers without reset, kept
=====  =======  =========  =========  ========  ========  =====  ========  ======  ==========  =================================

2. Records
----------

The runs that decided something are described in these records.

=====================================  ===========  =================================================
Record                                 Runs         Decision
=====================================  ===========  =================================================
``slice_sram_read_path.rst``           S1, S2       registers set at their macro pins before placement
``top_readout_path.rst``               T1, T2, S3   timing-driven placement at the top only
``slew_limit.rst``                     S4, S5, T3   0.75 ns slew limit for repair at both levels
``outline.rst``                        S6, T4, T5   slice, band and die from the synthesized area
``scan_inputs_functional.rst``         T5, T6       scan ports bounded by one period in func
``reset_tree.rst``                     S9, T9       balanced trees on the reset and scan enable nets
``slice_routing_congestion.rst``       S11 to S19   the slice does not route in its floorplan
``slice_floorplan_row.rst``            S21 to T14   macro row, crossbar fence, east probe pins
``top_log_memories.rst``               T15          log memories face, fences take their cells
``top_routing.rst``                    T16 to T18   memories west, upper spine cleared, top routes
``slice_signoff.rst``                  S25, S26     whole sign-off of the slice: three misses, then none
``slice_timing_eco.rst``               S26          sign-off's corner capacitance in the flow, ECO stage
``top_trunk_layers.rst``               T19 to T32   trunk and signal layers of the top, by construction
``top_signoff.rst``                    T24 to T27   whole top sign-offs: DRC, slew, then none fail
``mutant_survivors.rst``               S26, T24     survivors answered by cases or argued unobservable
``slice_wiring_loop.rst``              S26 to T32   ringed nets routed again above the ring's layer
``memory_output_load.rst``             S26 to T29   memories' Liberty from the kit, no output over its limit
``release_signoff.rst``                S33 to T48   each release's make signoff --release from a clean clone
``flat_timing.rst``                    S33, T31     both levels flat: setup and hold met at both corners
``abstract_route.rst``                 T31          the top's abstract routed on a test die, every pin reached
``top_global_route.rst``               T31 to T35   the top's global route ends with no overflow
``eco1.rst``                           T35, T36     functional ECO 1 on the routed top of release 1.1
``power_recovery.rst``                 S34 to T41   power by class and unit, clock gates in the slice
``speed_grade.rst``                    S37 to S104  7.5 ns: paths by class, row turned, slice overflow, margin trials
``spare_cells.rst``                    S105 to T48  spare clusters and gate groups, trial metal-only ECOs
``reset_crossings.rst``                T49, T50     links at an edge of their clock; pointers without reset, two stages
=====================================  ===========  =================================================

3. Full flow
------------

CI's script was run from a clean clone of commit c9989f3, which adds the slice's ring node bench and its bad case, with an
empty HOME and passed in 20 min 15 s, with final databases equal to those of runs S112 and T50. The later commit 512e2ee
changes only the mutant record and the README.
CI's script was run from a clean clone of commit 8c0f526, which names release 1.7, with an empty HOME and passed in 29 min
23 s, with final databases equal to those of runs S112 and T50.
CI's script was run from clean clones of commits c4a6705, with the reset crossings mended and their checks, and 7ddf7c5,
which names release 1.6, with an empty HOME and passed in 31 min 14 s and 35 min 18 s, with final databases equal to those
of runs S112 and T49.
CI's script was run from clean clones of commits dacafa4 (the records of release 1.5) and 6f0a9c2 (with the trial
metal-only changes, the tree of commit 299c1a4, which differs from it in an earlier commit's message alone) with an empty
HOME and passed in 28 min 51 s and 27 min 10 s, with final databases equal to those of runs S112 and T48. The later commits
add the ECO stage's bad case, which CI does not run, and records.
CI's script was run from a clean clone of commit 27dbd53, which names release 1.4, with an empty HOME and passed in 20 min
31 s, with final databases equal to those of runs S56 and T43. The later commit 9764a47 changes only records and the
pending row's reason, whose key the route gate reads.
CI's script was run from a clean clone of commit 99a30ac, which adds the margin check and the record of the margin trials,
with an empty HOME and passed in 18 min 46 s, with final databases equal to those of runs S56 and T43.
CI's script (``.ci/run``) was run from a clean clone of commit 5b0fe70 (the build of release 1.4) with an empty HOME and
passed in 18 min 38 s, with final databases equal to those of runs S56 and T43. A first try on commit 54b141f stopped at the
floorplan check's bad case, which still turned a macro R270, now the right way, and the bad case was changed to R90.
CI's script was also run from a clean clone of commit 91d978d (release 1.3) with an
empty HOME, on eight threads pinned to cores 0 to 7, and passed in 25 min 37 s, and its final
databases equal those of runs S37 and T41. The clone stood apart from the lock, so its lock
check had nothing to compare. Commit a001e9e (release 1.2) passed in 32 min 42 s, with the
databases of S33, T35 and T36. ECO 1 added about 10 minutes there: the patched sources and their
synthesis, the ECO stage, the equivalence proof and its bad case, and the bench, mutants and
coverage of the ECO's configuration. Commit 96d11ab passed in 22 min 13 s, with the databases of
S33 and T35. The same script passed on commit 6142407 in 18 min 21 s, with the
databases of S33 and T31. The stage times below come from an earlier such run, of commit
86487a4, which took 18 min 22 s: packages, the flow of both levels
to GDS and views, the bench, mutants and coverage of both levels, the route gates, the early
sign-off runs, the floorplan checks and the equivalence proofs. The flow's stages took these
wall times, read from the dates of the stage logs.

=================================  ==========  ==========
Stage                              ela_slice   ela_top
=================================  ==========  ==========
Synthesis and floorplan            about 2 s   7 s
Placement and scan stitching       6 s         6 s
Clock trees, setup and hold        18 s        18 s
Global route, antennas, fill       9 s         7 s
Detailed route                     5 min 36 s  11 s
Extraction, ECO, final stage       12 s        7 s
GDS and views                      13 s        7 s
=================================  ==========  ==========

Both levels routed with no violation, and the top's and the slice's final databases equal
those of runs T27 and S26 file for file. With the same inputs the flow repeats exactly, but the
top's placement moves with small changes of the slice's timing views: on the views of run S27
it came out different, and the routes that followed failed the layer check
(``slice_wiring_loop.rst``).

4. Pictures
-----------

The pictures are drawn by ``flow/picture.py``, which ``make picture`` runs, from the build of
runs S33 and T31: ``ela_slice_place.png`` and ``ela_top_place.png`` from the placement DEF, and
``ela_slice_final.png`` and ``ela_top_final.png`` from the routed DEF. Standard cells are drawn
in green, memories in orange and signal pins in purple. The nets ``clk`` and ``clk_htree_*``
are drawn in red and widened to 8 um, which in the slice is the clock wire from its pin to the
root buffer of its tree and in the top the H-tree trunk. In the top's pictures each slice is drawn from
the slice's routed DEF in lighter colours and outlined in blue. The power grid is left out.

5. Open items
-------------

The items below were seen in these runs and are not yet mended.

- The readout and trigger log registers that take data from the lower slices stand in the lower
  spine, up to 280 um from the slice pins that they serve, so their wires turn down beside
  u_slice3's corner, the tightest column of the top's global route.
- The top's detailed route took 54 s in T33 against 11 s in T31.
- The top's static drop rose from 0.287 % to 0.598 % (VDD) between T31 and T35 with the
  TopMetal1 straps beside the slices removed, under its share of 1.0 %, and its own clock
  trees took about 9,500 um2 more buffers with double spacing on their root nets only.
- The west pins take every other track of the corridor, eight to a cell row of the global
  router, and two trials of T35 with four more cells at placement ended with one wire over.

The top's global overflow of runs T27 to T32 and the route stage's marker of T29 and T31 are
mended (run record, Top global route without overflow). The slice's setup miss, its gate simulation failures and the missing record of run S25, the
top's overflow of run T15, its hold-buffer share of run T10 (2.28%, now 0.42%), the DRC
markers of run T24, the slews of run T25, the trunk layers of runs T19 to T28, the memory
output loads of runs S26 and T27 and the slice's wiring loop are mended.
