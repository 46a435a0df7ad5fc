==========================================
R8: Baseline by Cause
==========================================

.. sectnum::

Run
===

R8 is the baseline of release 1.1. It measures release 1.0's database, that of commit e439f67 and run R7 (``7_eco``), and rebuilds nothing. Every figure below comes from R7's sign-off outputs, read again by ``scripts/power_split.py``, ``scripts/power_clock_pins.tcl`` and ``flow/report_units.tcl``. The scripts ran once through ``make power-split``, with R7's folders named on the command line (``$R7`` is the checkout of run R7). The Makefile did not include ``mk/reports.mk`` yet, so it was named with ``-f``:

::

  make -f Makefile -f mk/reports.mk power-split \
    POWER_FULL=$R7/build/signoff/full POWER_IDLE=$R7/build/signoff/idle \
    ODB=$R7/build/flow/results/asap7/csu/main/7_eco.odb

The target read the following files of each sign-off run folder (``signoff/full`` for the sustained workload, ``signoff/idle`` for the idle run).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Use
   * - ``power/instances.tsv``
     - sign-off's power of every instance at TT in mode ``func``, split by cause
   * - ``report.json``
     - sign-off's totals, against which the split is checked
   * - ``layout/final.odb``, ``parasitics/TT.spef``, ``activity/activity.tcl``, ``power/macro0.lib``, ``power/ports.sdc``
     - the database, parasitics, activity, bank view and port loads that sign-off's power step read, read again with the kit's TT Liberty (RVT, LVT, SLVT) for the register clock pins and the clock-net cells
   * - ``signoff/csu.limits.toml``
     - the 1.5 mW counted for each bank

The units came from R7's ``7_eco.odb``. The target ran twice with the same results, in 5 min 12 s and 4 min 30 s. Its two OpenROAD sessions ran one after the other on four threads, about 2 min 20 s and 1.8 GB each. ``make power-split-fault`` then passed the small test table and saw the split fail on an unknown cell and a missing column and the session fail on a folder without a run, as it must.

Power by Cause
==============

Sign-off's power step gives one row per instance with its internal, switching and leakage power. ``scripts/power_split.py`` puts every row into exactly one cause, by cell, by instance name and by clock-net membership, and stops on a cell, a name or a row that it cannot place. A cell is on the clock network when one of its pins is on a net of signal type ``CLOCK`` in the database. The causes hold the following cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cause
     - Cells
   * - clock gates
     - every ICG: the units' gates, the register-enable gates of synthesis and the bank gate copies (``csu_bank_gate``)
   * - clock tree buffers and inverters
     - every buffer and inverter on a clock net: the tree buffers (``clkbuf``), the delay buffers in front of gated branches (``delaybuf``), the dummy loads (``clkload``), the ``clk_reg`` balance buffers (``csu_clk_reg_balance``) and one repair buffer (``wire``)
   * - register clock pins
     - each register's internal power with its data pins and output held still (estimate, below)
   * - registers without clock pins
     - the rest of each register's power
   * - combinational logic
     - every other logic cell, with the gate enable ANDs (``csu_gate_enable``) and the tie cells
   * - hold buffers
     - ``hold`` buffers
   * - repair buffers
     - ``place``, ``rebuffer``, ``wire`` and ``load_slew`` buffers off the clock nets
   * - port and scan enable buffers
     - ``input`` and ``output`` buffers and the scan enable tree (``csu_scan_enable``)
   * - banks
     - 1.5 mW for each bank, plus its rows (the placeholder view's leakage and the switching of the nets it drives), kept out of the standard-cell total as sign-off does

A net's switching power is booked to the cell that drives it. A tree buffer's row therefore holds its wire and the clock pin load that it drives, and a repair buffer's row holds the net behind it, which would stay if the buffer were removed.

The following table gives the power by cause at full load and idle. Shares are of the standard-cell total. The split equals sign-off's figures to the microwatt: 46.030 mW less 13.087 mW of banks gives 32.942 mW at full load, and 14.613 mW less 13.031 mW gives 1.582 mW idle.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Cause
     - Cells
     - Full load (mW)
     - Share (%)
     - Idle (mW)
     - Share (%)
   * - clock network (the next three rows)
     - 1,458
     - 12.153
     - 36.9
     - 1.452
     - 91.8
   * - clock gates
     - 95
     - 0.331
     - 1.0
     - 0.041
     - 2.6
   * - clock tree buffers and inverters
     - 1,363
     - 5.822
     - 17.7
     - 1.076
     - 68.0
   * - register clock pins (estimate)
     - (9,394)
     - 6.000
     - 18.2
     - 0.335
     - 21.2
   * - registers without clock pins
     - 9,394
     - 3.821
     - 11.6
     - 0.027
     - 1.7
   * - combinational logic
     - 80,949
     - 14.463
     - 43.9
     - 0.091
     - 5.7
   * - hold buffers
     - 3,582
     - 0.204
     - 0.6
     - 0.005
     - 0.3
   * - repair buffers
     - 1,902
     - 2.294
     - 7.0
     - 0.005
     - 0.3
   * - port and scan enable buffers
     - 1,103
     - 0.008
     - 0.0
     - 0.002
     - 0.1
   * - fill, decap and tap cells
     - 128,391
     - 0.000
     - 0.0
     - 0.000
     - 0.0
   * - standard cells
     - 226,779
     - 32.942
     - 100.0
     - 1.582
     - 100.0
   * - banks (8 x 1.5 mW and their rows)
     - 8
     - 13.087
     -
     - 13.031
     -
   * - block
     -
     - 46.030
     -
     - 14.613
     -

Sign-off gives one internal power figure for each register. Its clock-pin part is the project's own estimate on sign-off's activity. ``scripts/power_clock_pins.tcl`` computes each register's internal power once as annotated, which ``power_split.py`` requires to equal sign-off's figure for every register, and once with D, SI, SE and QN at zero toggle density and their annotated duty. The duty is kept because the clock pin's internal power tables depend on the state of those pins. What is left is the energy of the clock pin's own edges, 6.000 of the registers' 8.560 mW of internal power at full load (0.64 uW per register) and all of their 0.335 mW idle. The charge of the clock pin capacitance is switching power of the tree and stays with the tree buffers.

At full load the clock network takes 12.15 mW, more than a third of the standard-cell power, and combinational logic 14.46 mW. The repair buffers take 2.29 mW, of which 2.25 mW are the 1,799 ``place`` buffers of placement repair, 1.89 mW of that the switching of the nets they drive. The 3,582 hold buffers take 0.20 mW. Idle, 1.45 of the 1.58 mW are the clock network. The tree builder's 39 delay buffers take 0.380 mW in both runs, 24% of the idle figure, because they drive the clock pins of 31 gates and each other and are never gated themselves.

The following table gives the clock tree cells by the name that the flow gave them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Name
     - Cells
     - Full load (mW)
     - Idle (mW)
   * - ``clkbuf`` (root and branch levels)
     - 610
     - 2.964
     - 0.295
   * - ``clkbuf_leaf``
     - 303
     - 2.253
     - 0.348
   * - ``delaybuf``
     - 39
     - 0.380
     - 0.380
   * - ``clkload``
     - 404
     - 0.197
     - 0.026
   * - ``clkbuf_regs``
     - 2
     - 0.011
     - 0.011
   * - ``csu_clk_reg_balance``
     - 4
     - 0.008
     - 0.008
   * - ``wire`` (repair buffer on a clock net)
     - 1
     - 0.008
     - 0.008

Leakage
=======

Leakage of the standard cells at full load is 0.111 mW, 0.34% of their power, from sign-off's table of the sustained workload. The banks' placeholder view adds 1.031 mW, which counts among the banks. The following table gives leakage and cell counts by threshold. Logic cells are the 98,388 cells without fill, decap and tap cells, which are counted apart and leak nothing in the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 16 14 12

   * - Threshold
     - Logic cells
     - Share (%)
     - Fill, decap, tap
     - Leakage (mW)
     - Share (%)
   * - LVT (``_L``)
     - 97,945
     - 99.55
     - 128,008
     - 0.1052
     - 94.6
   * - SLVT (``_SL``)
     - 443
     - 0.45
     - 383
     - 0.0060
     - 5.4
   * - RVT (``_R``)
     - 0
     - 0.00
     - 0
     - 0.0000
     - 0.0
   * - total
     - 98,388
     - 100.00
     - 128,391
     - 0.1112
     - 100.0

Leakage depends on the cells' states, so the idle run gives 0.142 mW for the same cells.

Units
=====

``flow/report_units.tcl`` gives cells, area and mean place by unit, as fractions of the core width and height. It counts every instance except banks and taps, so ``top`` holds the 123,623 fill and decap cells beside the cells at the top level. The tree builder names its buffers after their net, so the report lists 300 of them as units of their own, which the last line sums. The following lines are its table for R7's ``7_eco.odb``.

::

  unit                                       cells  area um2 x mean  x 10%  x 90% y mean
  top                                       128118   14501.5   0.48   0.09   0.88   0.50
  u_atom_skid                                  786     135.0   0.05   0.01   0.07   0.52
  u_core_reset_sync                              3       0.8   0.40   0.40   0.40   0.69
  u_ctrl                                      2115     309.8   0.36   0.27   0.42   0.88
  u_front                                       17       1.9   0.33   0.14   0.52   0.58
  u_front/u_clock_gate                           1       0.3   0.42   0.42   0.42   0.50
  u_front/u_crossbar                           928     123.2   0.70   0.64   0.75   0.41
  u_front/u_index                            17313    2009.3   0.16   0.05   0.28   0.41
  u_front/u_lane.u_lane                      25131    2817.4   0.69   0.42   0.91   0.42
  u_front/u_transform                        11535    1358.0   0.18   0.04   0.34   0.77
  u_front/u_weights                          12528    1418.3   0.39   0.26   0.51   0.47
  u_front/u_wrap                              2490     465.7   0.44   0.30   0.60   0.50
  u_readout                                   5074    1025.6   0.77   0.59   0.96   0.46
  u_readout/u_clock_gate                         1       0.3   0.51   0.51   0.51   0.69
  u_register_reset_sync                          3       0.8   0.40   0.40   0.40   0.92
  u_regs                                      2274     311.9   0.31   0.25   0.37   0.93
  u_slice.u_acc_slice                        12719    1823.4   0.69   0.52   0.86   0.47
  u_slice.u_acc_slice/u_bank                   112      11.4   0.69   0.50   0.88   0.57
  u_slice.u_acc_slice/u_clock_gate               8       2.1   0.69   0.53   0.82   0.43
  clkbuf_* (300 lines)                         855     195.9

Hold Buffers by Class
=====================

``scripts/hold_buffers.tcl`` counts every repair buffer by the pins at the end of its buffer chain, as in R7, and now also counts the functional hold buffers by the pair of clock branches that their path joins. For each of these buffers it takes the worst hold path at FF through the buffer's output, in mode ``func`` on R7's sign-off SPEF of FF, and places the path's launching and capturing register on the clock gate above its clock pin, or on its clock's free branch where no gate is above it. A port counts at its clock's mean insertion, because the constraints reference the port delays to the register nearest that mean. The branch means are read from the report of ``scripts/clock_branches.tcl`` (section Gated Branches), so that both tables rest on the same two sessions. The shift of a pair is the capturing branch's mean less the launching branch's, so a positive shift takes hold margin.

The Makefile did not include ``mk/clock_reports.mk`` yet, so it was named with ``-f``. Its target ``clock-branches`` ran the FF and the SS session, and the hold buffer session then ran through ``HOLD_BUFFERS_RUN``, the recipe that the Makefile's ``hold-buffers`` target is to use. The reports went to a scratch folder (``CLOCK_REPORTS``), and ``CLOCK_AFTER`` was left empty so that no stage was built:

::

  make -f Makefile -f mk/clock_reports.mk clock-branches CLOCK_AFTER= \
    CLOCK_ODB=$R7/build/flow/results/asap7/csu/main/7_eco.odb \
    CLOCK_SPEF=$R7/build/signoff/full/parasitics CLOCK_REPORTS=...

The three sessions took 9 min 21 s on four threads and 1.7 GB at most. The two clock branch sessions took about 1 min 45 s each, and the hold buffer session about 6 min, most of it in the 2,860 path searches. The classes are R7's to the buffer:

::

  class              hold    other    total HB cells
  scan link           614       44      658        0
  bank inputs          32       80      112        0
  functional         2860     1518     4378        0
  shared               76      260      336        0
  total              3582     1902     5484        0

The following table gives the 15 pairs with the most functional hold buffers. The report lists all 80 pairs, and its total line holds 2,860 buffers, the class count.

.. list-table::
   :header-rows: 1
   :widths: 10 36 36 9 9

   * - Buffers
     - Launching branch
     - Capturing branch
     - Shift at FF (ps)
     - Shift at SS (ps)
   * - 527
     - port (``clk``)
     - ``u_atom_skid/_1030_``
     - -3.6
     - -10.6
   * - 468
     - free (``clk_reg``)
     - ``u_ctrl/_2538_``
     - -6.7
     - -1.6
   * - 367
     - ``u_ctrl/_2538_``
     - ``u_ctrl/_2537_``
     - +10.5
     - +18.6
   * - 174
     - port (``clk_reg``)
     - ``u_regs/_3543_``
     - +4.0
     - +7.3
   * - 142
     - free (``clk``)
     - ``u_regs/_3542_``
     - -7.6
     - -19.1
   * - 114
     - ``u_front/u_weights/_24138_``
     - ``u_front/u_weights/_24136_``
     - +2.9
     - +5.6
   * - 96
     - free (``clk``)
     - free (``clk``)
     - 0.0
     - 0.0
   * - 95
     - ``u_atom_skid/_1031_``
     - ``u_front/u_transform/_22211_``
     - 0.0
     - -0.1
   * - 60
     - port (``clk_reg``)
     - ``u_regs/_3542_``
     - +8.5
     - +14.4
   * - 54
     - ``u_front/u_index/_20838_``
     - ``u_front/u_index/_20837_``
     - +11.3
     - +24.5
   * - 48
     - ``u_slice[4].u_acc_slice/u_clock_gate/u_icg``
     - ``u_readout/_7696_``
     - +18.2
     - +20.2
   * - 45
     - ``u_front/u_transform/_22211_``
     - ``u_front/u_index/_20832_``
     - +9.6
     - +16.8
   * - 44
     - ``u_slice[5].u_acc_slice/u_clock_gate/u_icg``
     - ``u_readout/_7696_``
     - +16.5
     - +18.2
   * - 41
     - port (``clk_reg``)
     - ``u_regs/_3544_``
     - -1.7
     - -1.6
   * - 39
     - ``u_front/u_index/_20831_``
     - ``u_front/u_index/_20830_``
     - +3.7
     - +12.0

The shift between branches explains only part of the functional hold buffers. 1,521 of the 2,860 lie on pairs whose shift at FF is zero or negative: the atom input ports into the skid buffer (527), the register file's free branch into the control unit and the core's free branch into the register file (610), slice registers into their bank's gate copy, which is clocked early (136), the skid buffer's second gate into the transform, whose means are equal (95), other AXI input ports (51), paths inside one branch (100) and two more. These paths are short, or start at a port with its minimum delay of 0 ps. 551 buffers lie on pairs shifted by up to 10 ps at FF, 750 on pairs shifted by 10 to 20 ps, and 38 on pairs shifted by more. The largest of these groups are the control unit's two gates (367 buffers, +10.5 ps) and the slices into the readout's gates (311 buffers, +9 to +20 ps). At SS the same pairs are shifted further, and 217 buffers lie on pairs shifted by more than 20 ps. The largest shift of a pair that carries hold buffers is +28.0 ps at FF and +46.2 ps at SS, well below the 69 ps spread of all branch means at SS.

The pair of a buffer is that of its worst hold path after repair. The path for which the buffer was inserted, under the flow's estimated parasitics and with ``scan_en`` free, may have been another. A pair inside one branch has a shift of zero by definition, although the registers of a branch are spread by up to 12.9 ps at SS (49.6 ps on the free branch of both clocks, R7 clock report). Hold buffers of the other classes were not mapped to pairs.

Gated Branches
==============

``scripts/clock_branches.tcl`` walks up from every register clock pin and bank clock pin through buffers and inverters to the first clock gate (every ICG, the bank gate copies ``csu_bank_gate_*`` included), or to the clock port for a register that no gate reaches. Each gate with its pins below it is a branch, and so are the ungated registers of each clock (free). Levels and buffers count the repeaters between the gate and the pins, and for a free branch those between the port and the pins, which include the trunk. The mean is that of the registers' rising arrival, midway between early and late, with propagated clocks on R7's sign-off SPEFs, one corner per session. A bank gate copy drives no register, so its mean is that of its two bank clock pins. The FF session ran first, and the SS session read its report, checked that every branch has the same registers, levels and cells, and joined its means. The following lines are the SS session's table, sorted by the mean at SS.

::

    branch                                               clock    regs macros levels  bufs invs   SS ps   FF ps  cells
    csu_bank_gate_89840                                  clk         0      2    0-0     0    0   238.8   135.6  none
    csu_bank_gate_88276                                  clk         0      2    0-0     0    0   239.5   135.9  none
    csu_bank_gate_83584                                  clk         0      2    0-0     0    0   241.7   134.8  none
    csu_bank_gate_82020                                  clk         0      2    0-0     0    0   243.3   136.5  none
    csu_bank_gate_85148                                  clk         0      2    0-0     0    0   247.3   140.1  none
    csu_bank_gate_91404                                  clk         0      2    0-0     0    0   248.9   144.6  none
    u_front/u_lane\[0\].u_lane/u_clock_gate/u_icg        clk       169      0    2-2    17    0   250.0   148.6  BUFx12_L:17
    csu_bank_gate_92968                                  clk         0      2    0-0     0    0   250.5   146.3  none
    u_readout/_7689_                                     clk         2      0    2-2     3    0   259.6   152.4  BUFx12_L:3
    u_readout/_7687_                                     clk         2      0    2-2     3    0   260.0   152.8  BUFx12_L:3
    u_slice\[4\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   260.2   152.1  BUFx12_L:19
    u_slice\[0\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   260.6   153.5  BUFx12_L:19
    u_slice\[5\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   262.2   153.8  BUFx12_L:19
    u_ctrl/_2538_                                        clk       206      0    3-3    14    0   263.4   155.9  BUFx12_L:14
    u_slice\[1\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   264.2   155.6  BUFx12_L:19
    free                                                 clk_reg   219      0    9-9    20    0   265.0   162.6  BUFx12_L:15 BUFx4_L:4 BUFx12f_SL:1
    csu_bank_gate_86712                                  clk         0      2    0-0     0    0   265.6   152.5  none
    u_front/u_weights/_24138_                            clk       128      0    3-3    25    0   266.3   157.2  BUFx12_L:25
    u_front/u_clock_gate/u_icg                           clk        90      0    3-3    13    0   266.5   157.3  BUFx12_L:13
    u_front/u_weights/_24137_                            clk       192      0    2-2    17    0   266.9   159.3  BUFx12_L:17
    u_atom_skid/_1030_                                   clk       128      0    3-3    25    0   267.6   162.2  BUFx12_L:25
    u_slice\[2\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   268.1   160.3  BUFx12_L:19
    u_slice\[7\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   268.5   161.0  BUFx12_L:19
    u_front/u_lane\[2\].u_lane/u_clock_gate/u_icg        clk       169      0    2-2    17    0   268.6   157.3  BUFx12_L:17
    u_front/u_transform/_22211_                          clk       128      0    3-3    25    0   268.9   162.2  BUFx12_L:25
    u_atom_skid/_1031_                                   clk       128      0    3-3    25    0   269.0   162.2  BUFx12_L:25
    u_slice\[6\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   269.5   160.5  BUFx12_L:19
    u_readout/_7698_                                     clk       256      0    3-3    17    0   270.6   163.8  BUFx12_L:17
    u_front/u_weights/_24136_                            clk       224      0    3-3    15    0   271.9   160.1  BUFx12_L:15
    u_regs/_3544_                                        clk_reg    10      0    2-2     3    0   272.6   166.1  BUFx12_L:3
    u_readout/_7697_                                     clk       256      0    3-3    17    0   275.3   166.6  BUFx12_L:17
    u_readout/_7693_                                     clk       256      0    3-3    18    0   275.4   167.5  BUFx12_L:18
    u_front/u_transform/_22210_                          clk       104      0    2-2     9    0   277.3   164.6  BUFx12_L:9
    u_front/u_index/u_charge_lane/u_clock_gate/u_icg     clk       169      0    2-2    17    0   277.7   163.7  BUFx12_L:17
    u_readout/_7695_                                     clk       256      0    3-3    18    0   278.2   167.9  BUFx12_L:18
    u_readout/_7692_                                     clk       256      0    3-3    18    0   278.7   169.7  BUFx12_L:18
    u_front/u_index/_20833_                              clk        53      0    2-2     5    0   279.0   164.1  BUFx12_L:5
    u_regs/_3541_                                        clk_reg    32      0    2-2     5    0   279.4   170.1  BUFx12_L:5
    u_readout/_7694_                                     clk       256      0    3-3    19    0   280.0   171.4  BUFx12_L:19
    u_readout/_7696_                                     clk       256      0    3-3    18    0   280.4   170.3  BUFx12_L:18
    u_readout/_7691_                                     clk       256      0    3-3    19    0   280.6   172.0  BUFx12_L:19
    u_front/u_wrap/_3857_                                clk        14      0    2-2     3    0   281.2   166.4  BUFx12_L:3
    u_regs/_3543_                                        clk_reg    36      0    2-2     5    0   281.5   171.8  BUFx12_L:5
    u_readout/_7685_                                     clk         1      0    0-0     0    0   281.9   165.2  none
    u_ctrl/_2537_                                        clk       192      0    2-2    17    0   282.0   166.4  BUFx12_L:17
    u_readout/_7684_                                     clk         1      0    0-0     0    0   282.2   165.4  none
    u_readout/_7690_                                     clk         1      0    0-0     0    0   282.4   165.5  none
    u_front/u_index/_20829_                              clk        64      0    2-2     9    0   283.9   166.7  BUFx12_L:9
    u_readout/_7688_                                     clk         2      0    2-2     3    0   284.0   166.1  BUFx12_L:3
    u_front/u_wrap/_3854_                                clk        32      0    2-2     5    0   284.6   167.5  BUFx12_L:5
    u_front/u_index/_20838_                              clk        52      0    2-2     5    0   285.1   171.0  BUFx12_L:5
    u_front/u_index/_20840_                              clk        22      0    2-2     3    0   285.2   171.2  BUFx12_L:3
    u_front/u_index/_20831_                              clk        32      0    2-2     5    0   285.2   171.5  BUFx12_L:5
    u_front/u_wrap/_3851_                                clk        32      0    2-2     5    0   285.6   168.1  BUFx12_L:5
    u_front/u_index/_20832_                              clk        32      0    2-2     5    0   285.7   171.8  BUFx12_L:5
    u_front/u_wrap/_3849_                                clk        32      0    2-2     5    0   286.0   168.3  BUFx12_L:5
    u_front/u_transform/_22209_                          clk       176      0    2-2    17    0   287.8   170.8  BUFx12_L:17
    u_regs/_3542_                                        clk_reg   110      0    2-2     9    0   288.6   176.3  BUFx12_L:9
    u_front/u_lane\[1\].u_lane/u_clock_gate/u_icg        clk       169      0    2-2    17    0   289.7   172.8  BUFx12_L:17
    u_front/u_index/_20839_                              clk        68      0    2-2     9    0   290.5   175.1  BUFx12_L:9
    u_front/u_lane\[3\].u_lane/u_clock_gate/u_icg        clk       169      0    2-2    17    0   291.0   173.6  BUFx12_L:17
    u_slice\[3\].u_acc_slice/u_clock_gate/u_icg          clk       310      0    3-3    19    0   291.4   175.9  BUFx12_L:19
    u_front/u_wrap/_3842_                                clk        28      0    2-2     3    0   292.3   170.1  BUFx12_L:3
    u_front/u_wrap/_3839_                                clk        28      0    2-2     3    0   292.6   170.2  BUFx12_L:3
    u_readout/_7686_                                     clk         2      0    2-2     3    0   292.6   171.9  BUFx12_L:3
    u_front/u_wrap/_3840_                                clk        28      0    2-2     3    0   293.1   170.4  BUFx12_L:3
    u_front/u_wrap/_3841_                                clk        28      0    2-2     3    0   293.3   170.9  BUFx12_L:3
    u_front/u_transform/_22207_                          clk        54      0    2-2     5    0   293.9   174.4  BUFx12_L:5
    u_front/u_wrap/_3852_                                clk        32      0    2-2     5    0   296.2   173.9  BUFx12_L:5
    u_front/u_wrap/_3856_                                clk        14      0    2-2     3    0   296.8   175.1  BUFx12_L:3
    u_front/u_index/_20830_                              clk        32      0    2-2     5    0   297.2   175.2  BUFx12_L:5
    u_front/u_wrap/_3853_                                clk        32      0    2-2     5    0   298.0   174.8  BUFx12_L:5
    u_front/u_wrap/_3855_                                clk        32      0    2-2     5    0   298.0   174.9  BUFx12_L:5
    u_front/u_wrap/_3850_                                clk        32      0    2-2     5    0   299.0   175.3  BUFx12_L:5
    u_front/u_wrap/_3848_                                clk        32      0    2-2     5    0   299.3   176.1  BUFx12_L:5
    u_front/u_wrap/_3843_                                clk        28      0    2-2     3    0   300.3   177.3  BUFx12_L:3
    u_front/u_transform/_22206_                          clk        57      0    2-2     9    0   300.3   178.7  BUFx12_L:9
    u_front/u_transform/_22208_                          clk        88      0    2-2     9    0   300.6   178.0  BUFx12_L:9
    u_front/u_wrap/_3861_                                clk        82      0    2-2     9    0   303.4   178.1  BUFx12_L:9
    u_front/u_wrap/_3858_                                clk        82      0    2-2     9    0   304.5   178.5  BUFx12_L:9
    u_front/u_wrap/_3859_                                clk        82      0    2-2     9    0   304.9   178.7  BUFx12_L:9
    u_front/u_wrap/_3860_                                clk        82      0    2-2     9    0   305.0   178.9  BUFx12_L:9
    u_front/u_index/_20836_                              clk        71      0    2-2     9    0   305.8   179.7  BUFx12_L:9
    u_front/u_index/_20835_                              clk        87      0    2-2     9    0   305.8   179.6  BUFx12_L:9
    u_readout/u_clock_gate/u_icg                         clk        58      0    2-2     9    0   306.2   180.7  BUFx12_L:9
    free                                                 clk       128      0  11-11    26    0   307.7   183.9  BUFx12_L:26
    u_front/u_index/_20834_                              clk        86      0    2-2     9    0   307.9   181.7  BUFx12_L:9
    u_front/u_index/_20837_                              clk       100      0    2-2     9    0   309.6   182.3  BUFx12_L:9
    u_front/u_wrap/_3863_                                clk         8      0    2-2     3    0   312.5   182.4  BUFx12_L:3
    u_front/u_wrap/_3844_                                clk         8      0    2-2     3    0   312.6   182.7  BUFx12_L:3
    u_front/u_wrap/_3845_                                clk         8      0    2-2     3    0   313.3   183.1  BUFx12_L:3
    u_front/u_wrap/_3847_                                clk         8      0    2-2     3    0   313.5   183.3  BUFx12_L:3
    u_front/u_wrap/_3837_                                clk         8      0    2-2     3    0   313.5   183.1  BUFx12_L:3
    u_front/u_wrap/_3846_                                clk         8      0    2-2     3    0   313.6   183.2  BUFx12_L:3
    u_front/u_wrap/_3862_                                clk         8      0    2-2     3    0   314.6   183.6  BUFx12_L:3
    u_front/u_wrap/_3838_                                clk         8      0    2-2     3    0   314.7   183.5  BUFx12_L:3
    u_readout/_7699_                                     clk         7      0    2-2     3    0   319.0   188.1  BUFx12_L:3
    total 97 branches (95 gates), 9394 registers, 16 bank clock pins, 901 buffers, 0 inverters

Every one of the 9,394 registers and 16 bank clock pins lies on one of the 97 branches: 87 gates with registers, the 8 bank gate copies and the free branches of ``clk`` (128 registers) and ``clk_reg`` (219). The clock trees hold no inverter. Below the gates every buffer is a BUFx12. A slice's gate drives 310 registers through 3 levels (a root buffer, 2 buffers and 16 leaf buffers). The readout's gates with 256 registers have 3 levels and 17 to 19 buffers, and the front end's small gates (8 to 100 registers) have 2 levels and 3 to 9 buffers. Three readout gates drive their single register directly. The bank gate copies drive their bank's two clock pins with no buffer, 17 to 26 ps ahead of their slice's registers at SS. The free branch of ``clk_reg`` has 9 levels from its port, among them 4 BUFx4 and one SLVT BUFx12f, and that of ``clk`` 11 levels and 26 buffers. The register branch means run from 250.0 ps to 319.0 ps at SS, as in R7's clock report, and from 148.6 ps to 188.1 ps at FF.

The repeaters above the gates that lead to no free register (the trunk and the tree builder's delay buffers) are counted in no branch, and neither are dummy loads, because the walk goes up from the clock pins.

``make clock-branches-fault`` and ``make hold-buffers-fault``, named with ``-f`` and the same settings, then ran each script on damaged inputs, and every case failed with the message it must: a wrong SPEF path, an empty database, and an FF report without one slice's row for the clock branches, and a wrong SPEF path, a buffer whose loads are cut (``REPORT_FAULT=dangling``) and the FF report in place of the joined one for the hold buffers.

Not Run and Unchecked
=====================

* Power was measured at TT only, as sign-off measures it. Its activity comes from a run without cell delays, so glitch power is left out of every figure.
* The register clock-pin split is an estimate that rests on the kit's state-dependent clock pin tables. It was not compared with another tool.
* Clock-net membership rests on the signal type of the database's nets, as the hold buffer report's does. Every cell with a tree builder's name is on a clock net, and the split stops on one that is not.
* The units table gives cells and area only, not power by unit.
