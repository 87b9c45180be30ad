Run 1: first placement at INGRESS_DEPTH 3
=========================================

The first full synthesis of the RTL gave 44,152 cells including the ten SRAMs, with 5,907 um2 of standard cells,
2,715 um2 of SRAMs and 9,662 flops. The largest units were the four ingress FIFOs (3,964 cells each), the two
steering crossbars (4,607 and 3,920) and the two slot tables (about 3,780 each). SLVT was 30.3% of the cells at
synthesis and 25.6% after placement.

The floorplan script sized the L at 48% of its own area: a 211.68 x 105.84 um box with a 73.872 x 47.52 um notch.
Placement reached 51.5% after scan flops, taps and buffers.

Every register path met timing with at least 51.5 ps. The 256 lane outputs failed, the worst by 72.6 ps::

     1    2.0   31.2   48.2   48.2 v u_lane0/lane_data[8]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
     1    0.6   12.0    7.8   56.1 ^ u_lane0/_120_/Y (INVx3_ASAP7_75t_SL)
     1   10.2   68.6   43.2   99.4 ^ output1784/Y (BUFx2_ASAP7_75t_L)
                              32.0   data required time
                             -75.0   slack (VIOLATED)

The miss is a property of ideal clocks. The data path carries the launch flop, its output inverter and the port
buffer, while the ideal ``wdclk0`` edge carries none of the lane's clock gate, inverting stage and port buffer that
it has after the clock tree. The lanes are therefore judged from the clock tree onwards.

The worst register path was the ingress FIFO's pop round trip: from a FIFO head flop through the round-robin grant
of the steering crossbar, the OR of both channels' pops, and the shift enables of every entry (727 ps of arrival
against 779 ps). A trial global route converged with no overflow at 25.7% usage, after a first pass had overflowed
in the top bar where the heads of all four FIFOs meet the two crossbars.

Following step: the cell count was 12% under the planned 50,000, so ``INGRESS_DEPTH`` moved to 4 (run 3).
