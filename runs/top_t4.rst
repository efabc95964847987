Top run T4: flow trial on the views of L4, stopped at global route
==================================================================

T4 took the top with the input unit's new header stage through placement,
the clock tree and global routing on the views of lane run L4, to try the
flow changes that answer run T3 before the lanes of the ``N_MULT`` = 3 RTL
were routed: a buffer beside every far-driven lane input, clock nets split at
the fanout limit of 8, registers moved off trunk nets, and the lanes' clock
pins delayed to their port registers' latency.

Placement put 1,352 buffers beside the lanes' inputs. After the tree, the
clock split added 4 buffers (the ``clk_sc`` root among them) and gave 69
registers a leaf buffer of their own. With the latency of L4's port
registers (2.997 ns at the slow corner), three of the four lanes were clocked
0.008 to 0.170 ns after the top's registers facing them, which the first
version of the alignment could not correct, because it only adds delay. It
now takes such a lane's clock from one tree level higher first; on T4's
database that brought all four lanes within 0.03 ns.

Global routing did not converge:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          348865        100420           28.78%             0 /  1 /  7
   Metal3          606354        204426           33.71%             1 /  0 / 11
   Total          3114049        706968           22.70%             2 /  2 / 24
   [ERROR GRT-0116] Global routing finished with congestion.

All 24 overflowing cells lie at the north end of the 20 um channel between
``u_lane0`` and the queue's west bank, on nets of the registered beat
(``u_cand_input.beat[*]``). The placer had put 77 cells in that channel,
among them XOR gates of the new header decode, and their wires could only
leave it over the lane or the macro. The floorplan now places a blockage
over every channel between a lane and one of the column's SRAMs, which the
specification already calls plain channels.

Not reached: detailed routing, the ECO and sign-off.
