Top run T5: first top on the lanes of N_MULT = 3, stopped at global route
=========================================================================

T5 took the top of the frozen RTL (commit ``61f41d4``) through floorplan,
placement, the clock tree and global routing on views written from lane run
L5's routed database before its ECO. The lane of 1,564.92 um gives a die of
4,167.84 x 3,333.96 um with a centre column of 1,017.84 um.

The first attempt stopped in global placement:

.. code-block:: text

   [INFO GPL-0015] Region area:                 82078.618 um^2
   [INFO GPL-0017] Fixed instances area:        98122.752 um^2
   [INFO GPL-0019] Utilization:                  -233.039 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counted every placement blockage of the die against the fence of
the north band, and the blockages added over the four lane-to-SRAM channels
after run T4 left the fence no free area. The channels lost their rows
instead of being blocked.

The second attempt placed at -2.56 ns with ideal clocks (the reorder
buffer's write grants, weak gates on long wires) and repair reached a clean
setup at the slow corner after the tree. The alignment step delayed every
lane's clock pin by one or two buffers, leaving each lane's port registers
0.012 to 0.048 ns before the top's facing registers. Global routing then
overflowed on 37 edges:

.. code-block:: text

   Metal3          561519        188091           33.50%             1 /  0 / 11
   Metal5         1074081        208484           19.41%             2 /  0 / 23
   Total          2903487        697891           24.04%             3 /  2 / 37

The overflow lay at the south mouth of the channel between the reorder
buffer's east bank and ``u_lane3``, on ``pass_out`` nets: with no rows in the
channel, the pass-through's output registers and their repeaters crowded the
corner where the stream turns east along the south band. In run T3 those
registers stood in the channel and routed clean, so only the two channels
beside the queue's banks, where run T4 overflowed, lose their rows now.

Not reached: detailed routing, the ECO and sign-off.
