Power breakdown of release 1.3 (P1)
===================================

Release 1.3's sign-off power on the workload run is 247.3 mW for the block
(S18) and 17.92 mW for one tile (T23), at TT and the signed-off period, over
the window in which every tone runs. P1 breaks these figures down with
``make power-breakdown POWER_LAYOUT=1.3``, run in the working tree at
``f123c88`` with ``POWER_RUN_TILE`` and ``POWER_RUN_TOP`` set to T23's and
S18's run folders. ``scripts/power_breakdown.py`` reads each run's
``report.json``, ``power/instances.tsv`` and workload activity, and the routed
netlist. A cell other than a register is counted in the unit of the first
register that it feeds, so the logic of a pipeline stage goes with the stage
it ends in. Leakage at FF and SS and the endpoints' slack come from an own
session on each routed layout (``flow/common/power_facts.tcl``), the tile
with the parasitics of its views, the top with its DEF extracted as sign-off
extracts it.

Where the power goes
--------------------

The block is twelve tiles at their own run's power, the SRAMs' views, the
3 mW assumed for each SRAM and the top's cells:

.. code-block:: text

   =========================================  =====  ===========  ============  ==========  ========  =====
   unit                                       cells  internal mW  switching mW  leakage mW  total mW  share
   =========================================  =====  ===========  ============  ==========  ========  =====
   12 tiles, each at its own run's 17.917 mW  12     0.000        0.000         0.000       215.003   86.9%
   SRAM power assumed by the limits           0      0.000        0.000         0.000       9.000     3.6% 
   tone mirror SRAM                           11     8.084        0.007         0.129       8.220     3.3% 
   efficiency table SRAM                      8      4.042        0.020         0.129       4.191     1.7% 
   segment queue SRAM                         7      4.039        0.001         0.129       4.170     1.7% 
   clock tree and gates                       378    0.922        1.191         0.001       2.114     0.9% 
   scheduler, table                           1847   0.717        0.312         0.004       1.033     0.4% 
   scheduler, marks                           7642   0.539        0.111         0.008       0.658     0.3% 
   output stage                               581    0.446        0.127         0.001       0.575     0.2% 
   scheduler, inject                          713    0.444        0.055         0.002       0.501     0.2% 
   scheduler, sequencer                       4833   0.395        0.093         0.007       0.496     0.2% 
   scheduler, refresh                         465    0.289        0.075         0.001       0.365     0.1% 
   register file                              1470   0.302        0.005         0.002       0.309     0.1% 
   chain return                               359    0.218        0.046         0.001       0.264     0.1% 
   ports and unassigned                       1565   0.082        0.170         0.000       0.253     0.1% 
   scheduler, queue                           700    0.088        0.002         0.001       0.091     0.0% 
   resets                                     69     0.029        0.000         0.000       0.029     0.0% 
   register port                              358    0.023        0.002         0.000       0.025     0.0% 
   other registers                            44     0.015        0.000         0.000       0.016     0.0% 
   spare cells                                189    0.000        0.000         0.000       0.000     0.0% 
   =========================================  =====  ===========  ============  ==========  ========  =====

In the tile, the two multiply-heavy parts of each lane, the evaluator and the
amplitude multiplier, take 64% between them, and the clock tree 13%:

.. code-block:: text

   ===========================  =====  ===========  ============  ==========  ========  =====
   unit                         cells  internal mW  switching mW  leakage mW  total mW  share
   ===========================  =====  ===========  ============  ==========  ========  =====
   clock tree and gates         280    0.921        1.459         0.001       2.382     13.3%
   lane 0 evaluator             1464   0.974        0.501         0.004       1.478     8.3% 
   lane 4 evaluator             1426   0.973        0.476         0.003       1.452     8.1% 
   lane 2 evaluator             1466   0.961        0.487         0.003       1.452     8.1% 
   lane 1 evaluator             1482   0.956        0.489         0.004       1.449     8.1% 
   lane 3 evaluator             1432   0.945        0.469         0.003       1.417     7.9% 
   chain                        1432   0.722        0.286         0.004       1.012     5.6% 
   lane 4 amplitude multiplier  1011   0.570        0.387         0.002       0.958     5.3% 
   lane 2 amplitude multiplier  1018   0.572        0.384         0.003       0.958     5.3% 
   lane 3 amplitude multiplier  1005   0.564        0.384         0.003       0.952     5.3% 
   lane 0 amplitude multiplier  1000   0.563        0.365         0.002       0.930     5.2% 
   lane 1 amplitude multiplier  998    0.557        0.368         0.002       0.927     5.2% 
   lane 0 tone registers        1712   0.355        0.211         0.004       0.570     3.2% 
   lane 1 tone registers        1638   0.341        0.151         0.004       0.496     2.8% 
   lane 2 tone registers        1644   0.351        0.122         0.004       0.477     2.7% 
   lane 3 tone registers        1591   0.339        0.101         0.003       0.444     2.5% 
   lane 4 tone registers        1637   0.341        0.095         0.003       0.439     2.5% 
   ports and unassigned         265    0.049        0.077         0.000       0.126     0.7% 
   spare cells                  215    0.000        0.000         0.000       0.000     0.0% 
   ===========================  =====  ===========  ============  ==========  ========  =====

By class (sign-off's figures), the tile is 11.05 mW internal, 6.81 mW
switching and 0.05 mW leakage, or 7.76 mW in registers, 7.78 mW in other
logic and 2.38 mW in the clock tree. The top's own cells are 3.21 mW in
registers, 1.41 mW in other logic and 2.11 mW in the clock tree, and the
SRAMs' views 16.45 mW, nearly all of it the clock pins' energy: 1.345 pJ for
each edge, charged on every cycle whether or not the SRAM is accessed.

Thresholds and drive strengths
------------------------------

.. code-block:: text

   =========  =====  =====  =============  =============  =============  ========
   threshold  cells  share  leakage TT uW  leakage FF uW  leakage SS uW  total mW
   =========  =====  =====  =============  =============  =============  ========
   L          9106   40.1%  16.72          8.95           161.65         12.497  
   R          9922   43.7%  0.89           0.62           9.88           3.033   
   SL         3688   16.2%  34.92          17.67          166.94         2.388   
   =========  =====  =====  =============  =============  =============  ========

.. code-block:: text

   =========  =====  =====  =============  =============  =============  ========
   threshold  cells  share  leakage TT uW  leakage FF uW  leakage SS uW  total mW
   =========  =====  =====  =============  =============  =============  ========
   -          15     0.1%   386.70         386.70         386.70         16.577  
   L          6253   29.4%  14.53          7.77           137.50         5.584   
   R          13528  63.7%  1.38           0.67           13.62          0.760   
   SL         1443   6.8%   14.73          7.92           73.30          0.387   
   =========  =====  =====  =============  =============  =============  ========

Leakage in the own session on the same netlist: 0.027 mW at FF (0.77 V, 0 C), 0.338 mW at SS (0.63 V, 100 C); sign-off's at TT (0.7 V, 25 C) is 0.053 mW. (tile)

Leakage in the own session on the same netlist: 0.403 mW at FF (0.77 V, 0 C), 0.611 mW at SS (0.63 V, 100 C); sign-off's at TT (0.7 V, 25 C) is 0.417 mW. (top, the SRAMs' and tiles' views included)

Leakage is 0.3% of the tile's power at TT, so a threshold swap pays mainly
through its lower internal energy and input capacitance: an RVT buffer
switches about 12% less charge than its LVT twin, an SLVT one about 30%
more. In the tile 15,158 of 22,716 cells are at drive 1, and the largest
drives are mostly the clock tree's (BUFx12f, BUFx16f).

Clock gates
-----------

Registers behind clock gates: 4010 of 4369 (91.8%), on 75 gates. Gates open in 0.0% to 100.0% of the cycles (mean 13.5%), from the toggle rate of the gated clock against core_clk; 0 gates have no activity entry. (tile)

.. code-block:: text

   =====================  =====  =========  =========
   unit                   gates  registers  mean open
   =====================  =====  =========  =========
   lane 0 evaluator       1      348        100.0%   
   lane 0 tone registers  14     454        7.3%     
   lane 1 evaluator       1      348        100.0%   
   lane 1 tone registers  14     454        7.4%     
   lane 2 evaluator       1      348        100.0%   
   lane 2 tone registers  14     454        7.3%     
   lane 3 evaluator       1      348        100.0%   
   lane 3 tone registers  14     454        7.4%     
   lane 4 evaluator       1      348        100.0%   
   lane 4 tone registers  14     454        7.3%     
   =====================  =====  =========  =========

Registers behind clock gates: 2799 of 4207 (66.5%), on 41 gates. Gates open in 0.0% to 50.0% of the cycles (mean 1.3%), from the toggle rate of the gated clock against core_clk; 0 gates have no activity entry. (top)

.. code-block:: text

   ====================  =====  =========  =========
   unit                  gates  registers  mean open
   ====================  =====  =========  =========
   register file         7      224        0.1%     
   scheduler, marks      12     1320       0.1%     
   scheduler, queue      2      256        0.3%     
   scheduler, sequencer  18     871        2.9%     
   scheduler, table      2      128        0.1%     
   ====================  =====  =========  =========

Each lane's pipeline gate is open in every cycle of the workload, since
each lane evaluates one tone a cycle, and the tone registers' gates open in
7% of the cycles. Free-running registers whose output toggles in under 2% of the cycles: 231 of 359, with 0.394 mW of internal power, most of it their clock pins. At the top,
free-running registers whose output toggles in under 2% of the cycles: 925 of 1408, with 1.540 mW of internal power, most of it their clock pins. The
segment queue SRAM is enabled in 0.6% of the workload's cycles, the
efficiency table and the tone mirror's ports in about 88%.

Slack that recovery may spend
-----------------------------

Tile, setup and hold (worst over SS and FF):

.. code-block:: text

   ===========================  ==  ====  =====  =====  =====  ======  =======  ====
   unit                         <0  0-10  10-20  20-30  30-50  50-100  100-200  >200
   ===========================  ==  ====  =====  =====  =====  ======  =======  ====
   chain                        0   0     0      5      144    183     44       280 
   clock tree and gates         0   0     0      14     45     17      35       39  
   lane 0 amplitude multiplier  0   0     0      4      21     137     29       130 
   lane 0 evaluator             0   0     0      3      71     237     57       387 
   lane 0 tone registers        0   0     0      1      175    338     79       812 
   lane 1 amplitude multiplier  0   0     0      12     97     52      23       134 
   lane 1 evaluator             0   0     1      4      147    159     55       388 
   lane 1 tone registers        0   0     0      3      184    323     71       826 
   lane 2 amplitude multiplier  0   0     1      7      56     99      24       132 
   lane 2 evaluator             0   0     0      2      96     211     49       395 
   lane 2 tone registers        0   0     0      5      197    308     78       824 
   lane 3 amplitude multiplier  0   0     0      10     109    46      23       131 
   lane 3 evaluator             0   0     0      3      114    199     44       395 
   lane 3 tone registers        0   0     0      36     251    220     108      789 
   lane 4 amplitude multiplier  0   0     0      6      60     97      29       126 
   lane 4 evaluator             0   0     0      1      83     224     58       389 
   lane 4 tone registers        0   0     0      3      259    249     102      793 
   ports                        0   0     0      0      4      54      19       0   
   ===========================  ==  ====  =====  =====  =====  ======  =======  ====

.. code-block:: text

   ===========================  ==  ====  =====  =====  =====  ======  =======  ====
   unit                         <0  0-10  10-20  20-30  30-50  50-100  100-200  >200
   ===========================  ==  ====  =====  =====  =====  ======  =======  ====
   chain                        0   0     150    218    257    31      0        0   
   clock tree and gates         0   0     0      0      1      85      64       0   
   lane 0 amplitude multiplier  0   0     71     150    34     66      0        0   
   lane 0 evaluator             0   0     131    276    217    131     0        0   
   lane 0 tone registers        0   8     328    438    493    130     8        0   
   lane 1 amplitude multiplier  0   0     68     37     150    63      0        0   
   lane 1 evaluator             0   1     114    142    371    126     0        0   
   lane 1 tone registers        0   6     370    352    517    156     6        0   
   lane 2 amplitude multiplier  0   0     64     66     126    62      1        0   
   lane 2 evaluator             0   0     143    200    285    125     0        0   
   lane 2 tone registers        0   6     343    343    636    82      2        0   
   lane 3 amplitude multiplier  0   0     50     66     139    64      0        0   
   lane 3 evaluator             0   0     128    174    331    122     0        0   
   lane 3 tone registers        0   5     334    318    657    85      5        0   
   lane 4 amplitude multiplier  0   0     57     68     129    63      1        0   
   lane 4 evaluator             0   1     111    180    333    130     0        0   
   lane 4 tone registers        0   3     325    391    584    100     3        0   
   ports                        0   0     18     54     1      0       0        4   
   ===========================  ==  ====  =====  =====  =====  ======  =======  ====

Top:

.. code-block:: text

   =====================  ==  ====  =====  =====  =====  ======  =======  ====
   unit                   <0  0-10  10-20  20-30  30-50  50-100  100-200  >200
   =====================  ==  ====  =====  =====  =====  ======  =======  ====
   chain return           0   0     0      0      0      22      85       972 
   clock tree and gates   0   0     0      0      0      16      47       19  
   efficiency table SRAM  0   0     0      0      0      0       0        74  
   other registers        0   0     0      0      0      1       5        22  
   output stage           0   0     0      0      0      2       140      351 
   ports                  0   0     0      0      0      0       7        48  
   register file          0   0     0      0      0      23      297      828 
   register port          0   0     0      0      0      0       0        258 
   resets                 0   0     0      0      0      2       1        44  
   scheduler, inject      0   0     0      0      0      6       215      414 
   scheduler, marks       0   0     0      0      0      28      2407     2244
   scheduler, queue       0   0     0      0      0      3       236      666 
   scheduler, refresh     0   0     0      0      0      0       38       304 
   scheduler, sequencer   0   0     0      0      1      48      1094     1629
   scheduler, table       0   0     0      0      18     36      174      808 
   segment queue SRAM     0   0     0      0      0      0       9        129 
   tone mirror SRAM       0   0     0      0      0      0       16       96  
   =====================  ==  ====  =====  =====  =====  ======  =======  ====

.. code-block:: text

   =====================  ==  ====  =====  =====  =====  ======  =======  ====
   unit                   <0  0-10  10-20  20-30  30-50  50-100  100-200  >200
   =====================  ==  ====  =====  =====  =====  ======  =======  ====
   chain return           0   0     32     34     35     154     828      44  
   clock tree and gates   0   0     0      0      0      3       79       0   
   efficiency table SRAM  0   0     2      43     29     0       0        0   
   other registers        0   0     2      6      7      12      0        0   
   output stage           0   0     110    120    108    155     0        0   
   ports                  0   0     0      0      17     36      2        0   
   register file          0   0     112    202    291    490     50       1   
   register port          0   0     36     36     80     19      0        0   
   resets                 0   0     8      8      4      23      3        1   
   scheduler, inject      0   1     126    176    128    156     48       1   
   scheduler, marks       0   0     954    554    1621   1491    59       1   
   scheduler, queue       0   0     179    106    63     209     334      14  
   scheduler, refresh     0   0     77     67     70     128     0        0   
   scheduler, sequencer   0   9     475    706    656    629     297      0   
   scheduler, table       0   0     235    192    138    392     79       0   
   segment queue SRAM     0   0     0      19     72     47      0        0   
   tone mirror SRAM       0   0     9      40     27     29      7        0   
   =====================  ==  ====  =====  =====  =====  ======  =======  ====

The tile's worst paths are its one-cycle multiply stages: ``square`` to
``curve_high`` (+18.7 ps) and ``signed_amplitude`` to ``partial_low`` (+19.2
ps) in T23's report, with ``core_rst_n`` into the lanes' reset registers at
+19.9 ps. Of the 13,284 ends with a setup slack in the tile's session, 2 lie under 20 ps, 119
between 20 and 30 ps and 2,113 between 30 and 50 ps, the wall of the
balanced multiply and tone-update stages, so a path there can
take only a few slower cells. At the top, no endpoint of the own session is
under 30 ps; S18's worst setup path (+36.1 ps, the efficiency table's
product stage) reads +32.6 ps there.

What follows
------------

- The tiles are 87% of the block. A stage on the routed layouts can swap
  thresholds and sizes only. ``make power-bound`` (run R1) reads 3.7% less
  tile power with every cell other than the registers, the clock tree and the
  spares at RVT, and 0.6% less with each at its smallest drive, timing
  ignored in both.
- The registers and the clock tree, 56% of the tile, change only with the
  RTL: the pipelines run in every cycle of the workload.
- The SRAMs' clock pins, 16.4 mW, can be gated by their enables in the RTL.
  The segment queue's share, 4.0 mW, would nearly vanish.

The plan's section Power recovery gives what release 1.4 changes.
