Power split of release 1.0
==========================

Runs: ``make signoff`` on eb87496, whose build inputs are release 1.0's
(54e10c8), and ``make power-split`` on the same layout. The power check gave
the figures of record 13 to the last digit (idle 0.4694 mW, full load 29.784
mW, standard cells), and the sign-off's ``power_mw`` was 18.889 mW again.

``make power-split`` reads the power check's database, parasitics and two
activity files, writes every instance's power and the clock network from the
ports down (``flow/power_split.tcl``), and sorts them by part of the tree, by
clock group and by unit (``flow/power_split.py``). A gate's duty is the share
of ``clk`` edges that its output passes in the window. Logic cells carry no
unit in the flat netlist, so each is given to the units whose registers or
SRAMs it feeds. The groups add up to the report's totals.

Where the power goes
--------------------

Standard-cell power in mW, typical corner::

                            idle      full
    clock tree            0.3859   11.4643
    registers             0.0772   10.1121
    logic                 0.0052    8.2080
    standard cells        0.4683   29.7844

Clock tree by part (wire is the routed length of the nets that the part
drives)::

    part                                bufs gates levels  wire mm  idle mW  full mW
    clk above the gates (free-running)    18     0   1-12      3.7   0.2444   0.2444
    root gate cell                         0     1      -      0.0   0.0022   0.0071
    gates on the free-running clk          0     1      -      0.0   0.0021   0.0023
    root gate to group gates             481     0   2-12     74.5   0.0003   7.0144
    group gate cells                       0   181      -      4.3   0.0008   0.5099
    below the group gates               2967     0   2-12    307.6   0.0013   3.5513
    pclk tree and gates                   32     1    1-5      3.8   0.1356   0.1356

* Idle is the free-running part of ``clk`` (0.244 mW) and the ``pclk`` tree
  (0.136 mW). The eight free-running ``clk`` registers and the sample-bus gate
  are spread from the middle of the core to the sample pins, so 3.7 mm of clock
  wire runs in idle. The tree builder pads them up to the gated registers'
  latency of about 2 ns with 18 buffers, large ones behind small ones. The
  ``pclk`` tree gives its 89 registers 16 ``buf_16`` and 13 ``buf_8``.
* At full load the root gate is open in every cycle, and the tree below it to
  the 181 group gates, 1,184 registers and eight SRAMs is the largest item
  (7.01 mW, 481 buffers, 74.5 mm). Its sinks are spread over the whole core.
* Below the group gates 2,967 buffers drive 6,709 registers over 308 mm.
  Leaves hold 2.8 sinks on average, because a gate's registers lie where their
  data paths put them: a bin of the register file spans some 850 × 500 um.

Gates by unit, duty weighted by registers::

    unit                 gates  regs   duty  tree mW  regs mW
    u_acc_regfile           25  1456  10.9%   1.5065   1.4646
    u_lane1                  6   167  53.9%   0.4564   0.8120
    u_lane2                  6   167  53.9%   0.4486   0.7594
    u_lane3                  6   167  53.9%   0.3718   0.8053
    u_lane0                  6   167  53.9%   0.3547   0.8000
    u_engine_ctrl           11   501  12.2%   0.2571   0.4281
    u_result_out            17  1106   6.1%   0.3454   0.2568
    u_window_close           9   447   3.1%   0.0610   0.1113
    u_csr                   55  1082   0.0%   0.1187   0.0149
    u_hop_monitor           22   786   0.1%   0.0525   0.0311

Of the 1,232 ``clk`` registers that no group gate covers, 8 run free (0.025
mW in idle), 40 sit behind the sample-bus gate alone and 1,184 behind the root
gate alone. These take 4.42 mW at full load, about 3 uW each even where their
data hold, plus their share of the 7.01 mW tree above them::

    behind the root gate alone   regs   full mW
    u_hop_monitor                 363    1.1480
    u_lane0 to u_lane3      4 x   101    1.8130
    u_bank_ctrl                   116    0.3986
    u_engine_ctrl                  85    0.3305
    u_sample_buffer                61    0.2402
    u_csr                          69    0.2142
    u_window_close                 57    0.1895

Logic by unit at full load: the register file's read multiplexers, adders and
write selects take 4.83 mW, the four lanes 0.60 to 0.73 mW each and the rest
under 0.35 mW each. The setup repair's 8,158 buffers take 2.5 mW of the logic.
The SRAMs take 7.09 mW, 6.74 mW of it in the four tone tables.

What followed
-------------

* Idle: place the free-running ``clk`` loads beside the root gate and the
  ``pclk`` registers beside the APB pins, and build both idle trees from small
  buffers (record 15).
* Full load: a tree of smaller buffers with fuller leaves, registers placed in
  lines by clock (record 15), and group gates for the registers behind the root
  gate alone where an enable exists (record 16).
