Load share of the register groups in version 1.1
=================================================

Version 1.1 has one clock gate, the pipeline's. Every other register with a load enable is a scan flop whose multiplexer feeds its own output back, so it is clocked in every cycle. This record measures how often each such group loads in the sustained workload, and what a clock gate on it would save, before any gate is chosen.

Run
---

The layout of version 1.1 was rebuilt from commit ed259a5 with ``make final THREADS=8``. Its ECO and final DEFs equal those of the signed-off run of 6975631 (same checksums). ``signoff run signoff/swa.toml --only power`` then simulated the workload on the final netlist and gave 130.14 mW at tt, as in the release run. ``scripts/load_share.py`` read that run's activity of every pin and its power of every instance (``build/signoff/power11``), with the netlist and the tt Liberty. It runs in about 11 seconds.

The script finds the enable of each flop from the cell functions of its D cone: a net that holds Q whenever it is inactive. Copies of one enable made by synthesis or repair count as one net. A group is the set of flops on one enable. Its load share is the time-average duty of that net, which equals the share of clock cycles in which it loads, because enables are decoded from registers and change only after clock edges. The clock power of a flop is its internal power, mostly its clock pin's because its data is idle, plus its share of the leaf buffer that drives its clock net. A gate is one sdlclkp_4, at 3.09 uW at 75 MHz with its enable low (2.58 uW at 62.5 MHz, 0.82 uW at 20 MHz, for an assumed clock slew of 0.15 ns). The saving of a group is its clock power times the share of cycles it does not load, less one gate for each 32 flops. The saving errs low, because the leaf buffer's share also counts the clock pins that the gate drives in loading cycles.

By group
--------

.. code-block:: text

   heading                                              groups  flops  load %  clock uW  gated groups  gated flops  saving uW
   slew controller next segment and pending state           34    956    0.02   3970.80            34          956    3864.73
   writer per-beam state                                    32    826   23.44   3610.08            24          698    2620.47
   ingress FIFO words                                        8    536    6.76   1881.99             8          536    1674.51
   registers (u_regs)                                       13    206    0.12    856.79            12          205     814.22
   ring node held data, with its address and write bit       1     49    2.57     54.86             1           49      51.60
   anything else loading in under 25% of cycles             26    390   10.90   1272.57            25          389    1002.94
   anything else loading in 25% of cycles or more            7    114   47.92    544.29             5          101     228.30

The slew controller's next-segment words (start epoch, target, frequency and rate of each beam) load once a segment, 0.02% of cycles, and hold 3.9 mW of the 11.6 mW that gating can reach. The writer's held word and port address load with each symbol of their beam, about 5.5%, its port data 11%. The FIFO words load 6.8% of the clk_ing cycles. The registers' counters and settings load only in reset in this workload. The ring node's held data loads 2.6% of clk_ring cycles. In the state loop, which the pipeline gate already clocks, the beam counts and read addresses load in 18 to 25% of cycles. The writer's copy of the loop's count (128 flops) and the output's next beam load in every cycle, so a gate would cost 14 uW more than it saves on each.

Flops by unit. Those with no enable load in every cycle, and those where no single net holds Q (sticky status bits, counters, state machines) are left as they are.

.. code-block:: text

   unit            flops  enable  no enable  no enable found
   u_cordic          519       0        519                0
   u_farrow         1295       0       1295                0
   u_ingress_fifo    712     619         91                2
   u_output           51       3         41                7
   u_regs            331     214         43               74
   u_ring_node       303     254         31               18
   u_rst_ing           2       0          2                0
   u_rst_ring          2       0          2                0
   u_rst_smp           2       0          2                0
   u_slew_ctrl      1151     959         86              106
   u_state_loop     3432     202       3221                9
   u_writer         1008     826         40              142

A gate is recommended for groups of at least 2 flops, twice the largest break-even width rounded up, so that the gate takes at most half of what it saves at the typical share. A group of that width breaks even at a load share of 40.93% on clk_smp, 41.16% on clk_ing, 40.97% on clk_ring.

Choice
------

Every group of two or more flops with a positive saving gets a gate: 109 groups, 2,934 flops and 11.57 mW of clock power now, for an estimated saving of 10.26 mW at tt. That alone would bring the block from 130.14 to about 119.9 mW, at the goal of 120 mW, so the implementation has little to give away in gate copies and branch buffers. Left out are the two groups loading in every cycle and the state loop's groups (0.57 mW of the estimate), whose gates would sit behind the pipeline gate; ``runs/power_02_gates.rst`` gives the reason.

All groups
----------

Written by ``scripts/load_share.py`` on the run above, sorted by load share.

.. code-block:: text

   Register groups (121), by load share

   group                                                           clock          flops  gates  load %  clock uW  saving uW  enable net
   u_regs gen_count[2].value                                       clk_smp           15      1    0.00     62.61      59.52  u_regs._0658_
   u_regs gen_count[3].value                                       clk_smp           11      1    0.00     45.41      42.32  u_regs._1023_
   u_regs gen_count[6].value                                       clk_smp           16      1    0.00     67.38      64.29  u_regs._1202_
   u_regs sched_read_q                                             clk_smp           32      1    0.00    134.71     131.62  u_regs._0794_
   u_ring_node waiting_address, waiting_data, waiting_write        clk_ring          49      2    0.00     54.85      53.20  u_ring_node._0309_ (active low)
   u_slew_ctrl gen_beam[0].frequency                               clk_smp           32      1    0.02    131.97     128.84  u_slew_ctrl._0245_ (active low)
   u_slew_ctrl gen_beam[1].frequency                               clk_smp           32      1    0.02    131.61     128.49  u_slew_ctrl._0326_ (active low)
   u_slew_ctrl gen_beam[1].start_epoch                             clk_smp           32      1    0.02    135.88     132.75  u_slew_ctrl._0173_ (active low)
   u_slew_ctrl gen_beam[2].frequency                               clk_smp           32      1    0.02    131.20     128.07  u_slew_ctrl._0374_ (active low)
   u_slew_ctrl gen_beam[2].target                                  clk_smp           32      1    0.02    131.87     128.75  u_slew_ctrl._1053_ (active low)
   u_slew_ctrl gen_beam[3].rate                                    clk_smp           23      1    0.02     95.03      91.92  u_slew_ctrl._0194_ (active low)
   u_slew_ctrl gen_beam[4].frequency                               clk_smp           32      1    0.02    132.44     129.32  u_slew_ctrl._0469_ (active low)
   u_slew_ctrl gen_beam[4].rate                                    clk_smp           23      1    0.02     95.69      92.57  u_slew_ctrl._0143_ (active low)
   u_slew_ctrl gen_beam[4].start_epoch                             clk_smp           32      1    0.02    136.11     132.99  u_slew_ctrl._1276_ (active low)
   u_slew_ctrl gen_beam[5].frequency                               clk_smp           32      1    0.02    131.77     128.65  u_slew_ctrl._0514_ (active low)
   u_slew_ctrl gen_beam[5].rate                                    clk_smp           23      1    0.02     96.23      93.12  u_slew_ctrl._0207_ (active low)
   u_slew_ctrl gen_beam[5].start_epoch                             clk_smp           32      1    0.02    135.56     132.43  u_slew_ctrl._1386_ (active low)
   u_slew_ctrl gen_beam[6].frequency                               clk_smp           32      1    0.02    131.61     128.49  u_slew_ctrl._0561_ (active low)
   u_slew_ctrl gen_beam[6].rate                                    clk_smp           23      1    0.02     95.82      92.71  u_slew_ctrl._0028_ (active low)
   u_slew_ctrl gen_beam[6].start_epoch                             clk_smp           32      1    0.02    135.97     132.84  u_slew_ctrl._1278_ (active low)
   u_slew_ctrl gen_beam[6].target                                  clk_smp           32      1    0.02    130.42     127.30  u_slew_ctrl._1198_ (active low)
   u_slew_ctrl gen_beam[7].frequency                               clk_smp           32      1    0.02    131.28     128.15  u_slew_ctrl._0602_ (active low)
   u_slew_ctrl gen_beam[7].start_epoch                             clk_smp           32      1    0.02    136.14     133.02  u_slew_ctrl._0119_ (active low)
   u_slew_ctrl gen_beam[0].rate                                    clk_smp           23      1    0.02     94.87      91.76  u_slew_ctrl._0150_
   u_slew_ctrl gen_beam[0].start_epoch                             clk_smp           32      1    0.02    136.23     133.10  u_slew_ctrl._1497_
   u_slew_ctrl gen_beam[0].target                                  clk_smp           32      1    0.02    131.17     128.04  u_slew_ctrl._0976_
   u_slew_ctrl gen_beam[1].rate                                    clk_smp           23      1    0.02     95.80      92.68  u_slew_ctrl._0174_
   u_slew_ctrl gen_beam[1].target                                  clk_smp           32      1    0.02    131.13     128.01  u_slew_ctrl._1016_
   u_slew_ctrl gen_beam[2].rate                                    clk_smp           23      1    0.02     95.00      91.89  u_slew_ctrl._0183_
   u_slew_ctrl gen_beam[2].start_epoch                             clk_smp           32      1    0.02    134.08     130.96  u_slew_ctrl._1052_
   u_slew_ctrl gen_beam[3].frequency                               clk_smp           32      1    0.02    131.29     128.17  u_slew_ctrl._0423_
   u_slew_ctrl gen_beam[3].start_epoch                             clk_smp           32      1    0.02    135.59     132.46  u_slew_ctrl._0844_
   u_slew_ctrl gen_beam[3].target                                  clk_smp           32      1    0.02    131.40     128.27  u_slew_ctrl._1090_
   u_slew_ctrl gen_beam[4].target                                  clk_smp           32      1    0.02    130.15     127.03  u_slew_ctrl._1127_
   u_slew_ctrl gen_beam[5].target                                  clk_smp           32      1    0.02    130.76     127.64  u_slew_ctrl._1162_
   u_slew_ctrl gen_beam[7].rate                                    clk_smp           23      1    0.02     98.78      95.67  u_slew_ctrl._0219_
   u_slew_ctrl gen_beam[7].target                                  clk_smp           32      1    0.02    130.65     127.53  u_slew_ctrl._1236_
   u_regs gen_count[0].value                                       clk_smp           15      1    0.04     61.31      58.19  u_regs._0873_
   u_regs gen_count[1].value                                       clk_smp           15      1    0.04     62.10      58.97  u_regs._0923_
   u_regs gen_count[2].value                                       clk_smp            1      1    0.04      4.25       1.16  u_regs._0962_
   u_regs gen_count[4].value                                       clk_smp           15      1    0.04     63.23      60.11  u_regs._1080_
   u_regs gen_count[5].value                                       clk_smp           15      1    0.04     62.18      59.06  u_regs._1145_
   u_regs gen_count[7].value                                       clk_smp           14      1    0.04     58.33      55.20  u_regs._1265_ (active low)
   u_regs high_mark, low_mark                                      clk_smp           18      1    0.04     74.01      70.88  u_regs._1304_
   u_regs beam_enable                                              clk_smp            8      1    0.05     33.17      30.06  u_regs._0843_
   u_slew_ctrl gen_beam[5].index_q                                 clk_smp            2      1    0.06      8.65       5.55  u_slew_ctrl._0095_
   u_slew_ctrl gen_beam[7].index_q                                 clk_smp            2      1    0.06      8.65       5.55  u_slew_ctrl._0126_
   u_slew_ctrl fetch_beam                                          clk_smp            3      1    0.16     12.09       8.97  _3031_ (active low)
   u_ring_node response_q                                          clk_smp           32      1    0.68    136.50     132.35  u_ring_node._0117_
   u_regs response_read_data                                       clk_smp           31      1    0.68    128.09     124.00  u_regs._0172_ (active low)
   u_ring_node request_address, request_write, request_write_data  clk_smp           49      2    0.68    207.35     199.54  u_ring_node._0158_ (active low)
   u_ring_node address_high                                        clk_ring           8      1    2.57      8.83       7.73  u_ring_node._0343_
   u_ring_node data_high                                           clk_ring           8      1    2.57      9.13       8.02  u_ring_node._0471_
   u_ring_node address_low                                         clk_ring           8      1    2.57      8.93       7.82  u_ring_node._0330_ (active low)
   u_ring_node data_high                                           clk_ring           8      1    2.57      8.97       7.86  u_ring_node._0156_ (active low)
   u_ring_node data_high                                           clk_ring           8      1    2.57      9.11       8.00  u_ring_node._0458_ (active low)
   u_ring_node held_address, held_data, held_write                 clk_ring          49      2    2.57     54.86      51.60  u_ring_node._0198_ (active low)
   u_ring_node read_ok                                             clk_ring           1      1    2.57      1.13       0.25  u_ring_node._0539_ (active low)
   u_ring_node read_word                                           clk_ring          32      1    2.57     38.53      36.59  u_ring_node._0073_ (active low)
   u_ring_node header_read, header_write                           clk_ring           2      1    2.65      2.25       1.34  u_ring_node._0530_
   u_writer gen_beam[0] hold_data, port_address                    clk_smp           40      2    5.46    206.87     188.01  u_writer._0586_ (active low)
   u_writer gen_beam[1] hold_data, port_address                    clk_smp           40      2    5.46    176.63     159.42  u_writer._0612_ (active low)
   u_writer gen_beam[2] hold_data, port_address                    clk_smp           40      2    5.46    170.31     153.44  u_writer._1228_ (active low)
   u_writer gen_beam[3] hold_data, port_address                    clk_smp           40      2    5.46    170.80     153.90  u_writer._1313_ (active low)
   u_writer gen_beam[4] hold_data, port_address                    clk_smp           40      2    5.80    177.55     159.60  u_writer._0654_ (active low)
   u_writer gen_beam[6] hold_data, port_address                    clk_smp           40      2    5.80    172.63     154.96  u_writer._0851_ (active low)
   u_writer gen_beam[7] hold_data, port_address                    clk_smp           40      2    5.80    167.23     149.88  u_writer._0946_ (active low)
   u_writer gen_beam[5] hold_data, port_address                    clk_smp           40      2    5.80    168.63     151.20  u_writer._0006_
   u_ingress_fifo storage[5]                                       clk_ing           67      3    6.76    234.76     208.86  u_ingress_fifo._0865_ (active low)
   u_ingress_fifo storage[6]                                       clk_ing           67      3    6.76    234.83     208.93  u_ingress_fifo._0936_ (active low)
   u_ingress_fifo storage[7]                                       clk_ing           67      3    6.76    234.90     208.99  u_ingress_fifo._0496_ (active low)
   u_ingress_fifo storage[3]                                       clk_ing           67      3    6.76    235.87     209.90  u_ingress_fifo._0717_
   u_ingress_fifo storage[4]                                       clk_ing           67      3    6.76    234.49     208.61  u_ingress_fifo._0793_
   u_ingress_fifo storage[2]                                       clk_ing           67      3    6.76    235.45     209.50  u_ingress_fifo._0645_ (active low)
   u_ingress_fifo storage[0]                                       clk_ing           67      3    6.76    235.95     209.96  u_ingress_fifo._0500_
   u_ingress_fifo storage[1]                                       clk_ing           67      3    6.76    235.74     209.76  u_ingress_fifo._0573_
   u_writer gen_beam[3].port_data                                  clk_smp           32      1   10.92    136.04     116.14  u_writer._0020_
   u_writer gen_beam[1].port_data                                  clk_smp           32      1   10.92    143.88     123.12  u_writer._1159_ (active low)
   u_writer gen_beam[0].port_data                                  clk_smp           32      1   10.92    138.33     118.17  u_writer._0610_
   u_writer gen_beam[2].port_data                                  clk_smp           32      1   10.92    154.45     132.53  u_writer._1241_
   u_writer gen_beam[5].port_data                                  clk_smp           32      1   11.60    133.74     113.05  u_writer._0773_ (active low)
   u_writer gen_beam[6] port_address, port_data                    clk_smp           33      2   11.60    138.07     113.30  u_writer._0867_ (active low) and 1 copy
   u_writer gen_beam[7].port_data                                  clk_smp           32      1   11.60    141.46     119.88  u_writer._0966_ (active low)
   u_writer gen_beam[4] port_address, port_data                    clk_smp           33      2   11.60    145.53     119.89  u_writer._0677_ and 1 copy
   u_writer gen_beam[4].word_count                                 clk_smp           15      1   12.90     65.46      52.58  u_writer._1401_
   u_writer gen_beam[5].word_count                                 clk_smp           15      1   12.91     63.49      50.85  u_writer._0008_ (active low)
   u_writer gen_beam[6].word_count                                 clk_smp           15      1   12.91     64.55      51.78  u_writer._1598_
   u_writer gen_beam[7].word_count                                 clk_smp           15      1   12.91     65.05      52.21  u_writer._1686_
   u_state_loop consumed_beam[4]                                   clk_smp gated     16      1   17.99     66.22      49.27  u_state_loop._00796_ (active low)
   u_state_loop consumed_beam[5]                                   clk_smp gated     16      1   17.99     68.69      51.29  u_state_loop._00818_ (active low)
   u_state_loop consumed_beam[6]                                   clk_smp gated     16      1   17.99     67.49      50.31  u_state_loop._00838_ (active low)
   u_state_loop consumed_beam[7]                                   clk_smp gated     16      1   17.99     68.01      50.73  u_state_loop._00858_ (active low)
   u_writer gen_beam[0].word_count                                 clk_smp           15      1   18.01     63.66      47.23  u_writer._1760_ (active low)
   u_writer gen_beam[1].word_count                                 clk_smp           15      1   18.01     63.87      47.40  u_writer._1144_
   u_writer gen_beam[2].word_count                                 clk_smp           15      1   18.01     61.80      45.70  u_writer._1952_
   u_writer gen_beam[3].word_count                                 clk_smp           15      1   18.01     62.42      46.21  u_writer._1780_ (active low)
   u_state_loop consumed_beam[0]                                   clk_smp gated     16      1   23.43     68.71      46.98  u_state_loop._00647_ (active low)
   u_state_loop consumed_beam[1]                                   clk_smp gated     16      1   23.43     67.54      46.08  u_state_loop._00738_ (active low)
   u_state_loop consumed_beam[2]                                   clk_smp gated     16      1   23.43     68.23      46.60  u_state_loop._00758_ (active low)
   u_state_loop consumed_beam[3]                                   clk_smp gated     16      1   23.44     68.72      46.98  u_state_loop._00776_ (active low)
   u_state_loop read_address                                       clk_smp gated      9      1   24.99     40.90      25.65  u_state_loop._03270_
   u_state_loop read_address                                       clk_smp gated      9      1   24.99     36.86      22.61  u_state_loop._03318_
   u_state_loop read_address                                       clk_smp gated      9      1   24.99     40.92      25.66  _2525_
   u_state_loop read_address                                       clk_smp gated      9      1   24.99     36.64      22.45  _2563_
   u_state_loop read_address                                       clk_smp gated      9      1   25.00     38.55      23.88  u_state_loop._00006_ (active low)
   u_state_loop read_address                                       clk_smp gated      9      1   25.00     37.43      23.04  u_state_loop._03290_ (active low)
   u_state_loop read_address                                       clk_smp gated      9      1   25.03     39.85      24.84  u_state_loop._03363_
   u_state_loop read_address                                       clk_smp gated      9      1   25.03     37.20      22.85  _2535_
   u_ingress_fifo head_data, head_tag                              clk_smp           67      3   45.05    336.18     157.00  u_ingress_fifo._0021_
   u_ingress_fifo read_binary, read_gray                           clk_smp            8      1   45.09     40.27      15.72  u_ingress_fifo._1077_ (active low)
   u_state_loop apply_beam                                         clk_smp gated      2      1   49.97     10.37      -0.17  _0547_
   u_ingress_fifo write_binary, write_gray                         clk_ing            8      1   54.11     29.96       7.88  u_ingress_fifo._1094_
   u_output next_beam; u_regs running_seen                         clk_smp           11      1   99.99     50.46     -11.74  _3073_ (active low)
   u_writer gen_beam[0].consumed_seen                              clk_smp           16      1  100.00     69.75     -13.95  u_writer._0418_ (active low)
   u_writer gen_beam[1].consumed_seen                              clk_smp           16      1  100.00     70.42     -13.96  u_writer._0441_ (active low)
   u_writer gen_beam[2].consumed_seen                              clk_smp           16      1  100.00     67.48     -13.96  u_writer._0459_ (active low)
   u_writer gen_beam[3].consumed_seen                              clk_smp           16      1  100.00     68.42     -13.96  u_writer._0477_ (active low)
   u_writer gen_beam[4].consumed_seen                              clk_smp           16      1  100.00     70.07     -13.95  u_writer._0496_
   u_writer gen_beam[5].consumed_seen                              clk_smp           16      1  100.00     71.12     -13.96  u_writer._0523_ (active low)
   u_writer gen_beam[6].consumed_seen                              clk_smp           16      1  100.00     70.88     -13.97  u_writer._0546_ (active low)
   u_writer gen_beam[7].consumed_seen                              clk_smp           16      1  100.00     69.49     -13.95  u_writer._0564_ (active low)

   Smallest group worth a gate

   The typical load share is 5.46%, the median over the flops of the groups above.
   On clk_smp the median clock power of a flop with an enable is 4.19 uW, and the saving is zero at 0.84 flops.
   On clk_ing the median clock power of a flop with an enable is 3.51 uW, and the saving is zero at 0.83 flops.
   On clk_ring the median clock power of a flop with an enable is 1.12 uW, and the saving is zero at 0.84 flops.

Not covered: the enable paths' timing and the gates' area, and glitches, which the workload's simulation without cell delays leaves out.
