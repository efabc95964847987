Ages in this section count cycles from the first cycle in which the datapath
operand register holds the slot's hit word, so at ``II = 3`` a slot occupies
ages 0 to 2 of the issue stage, and the next slot of the same context has its
age 0 at age 24. A product issued at age a is taken into the multiplier's
operand registers at the end of that cycle and is available at age a + 3. The
multiplier has two stages after its operand registers: the radix-4 Booth tree
into carry-save registers, then the final addition with the shift and the
saturation.

Read path
"""""""""

The slot sequencer decides a slot at age -7 and loads the hit address into
the bank's address register at the end of age -5. The SRAM samples the
address at the end of age -4, the capture register at the macro pins loads the
word at the end of age -3, the bank select at the end of age -2, and the
decoded word enters the operand register at the end of age -1. The hit stays
in the operand register for ages 0 to 2.

Products of an update
"""""""""""""""""""""

The table gives every product of one projection-hit, its issue age and the
multiplier that takes it with four (``N_MULT = 4``) and five multipliers. The
shift is the ``s`` of ``mul(a, b, s)``, with ``n`` the shift of the
reciprocal.

.. list-table::
   :header-rows: 1

   * - product
     - a, b, s
     - age
     - multiplier (4)
     - multiplier (5)
   * - A
     - dz, c11, 10
     - 0
     - 0
     - 0
   * - X
     - dz, t, 14
     - 0
     - 1
     - 1
   * - U
     - dz, u, 6
     - 4
     - 0
     - 4
   * - K0
     - c00p, y, 17 - n
     - 13
     - 1
     - 0
   * - K1
     - c01p, y, 23 - n
     - 13
     - 2
     - 1
   * - W
     - r, y, 21 - n
     - 13
     - 3
     - 2
   * - XC
     - c00p, w, 26
     - 17
     - 0
     - 3
   * - TC
     - c01p, w, 18
     - 17
     - 1
     - 4
   * - CHI
     - r, w, 20
     - 17
     - 2
     - 0
   * - C00
     - K0, c00p, 30
     - 17
     - 3
     - 1
   * - C01
     - K0, c01p, 30
     - 18
     - 2
     - 2
   * - C11
     - K1, c01p, 20
     - 18
     - 3
     - 3

With four multipliers every multiplier takes one product in each of the three
phases, so each position of the schedule is used exactly once. Three multipliers
need four phases and a schedule of their own, which is given under `Three
multipliers`_. The lane stops at elaboration for any value outside 3 to 5.

Steps of an update
""""""""""""""""""

Every sum below is computed from registers, saturated and registered in the
cycle shown. A configuration value enters only as the first operand of a stage,
either through a select into a register or into one addition.

.. list-table::
   :header-rows: 1

   * - age
     - step
   * - 0
     - counts, c11, t and z are read; seed and reset are decided; dz = zh - z, or 0
       at the seed; A and X are issued with SC11 in place of c11 at a seed or
       reset and 0 in place of t at a seed
   * - 1
     - counts are written; c11p = c11 + Q
   * - 2
     - c11p and zh are written into the context
   * - 3
     - x and c01 are read; xp = x + X (m at a seed), c01p = c01 + A, u = c01 +
       c01p
   * - 4
     - xp is written; r = m - xp; U is issued
   * - 5
     - c01p is written
   * - 6
     - c00 is read (SC00 at a seed or reset)
   * - 7
     - c00p = c00 + U
   * - 8
     - c00p is written; S = c00p + V
   * - 9 to 12
     - reciprocal
   * - 13
     - c00p and c01p are read back; K0, K1 and W are issued
   * - 16
     - K0, K1 and w are registered
   * - 17
     - t is read; XC, TC, CHI and C00 are issued
   * - 18
     - C01 and C11 are issued
   * - 20
     - x, c00 and chi2 are read; x + XC, t + TC, chi2 + CHI, c00p - C00
   * - 21
     - x, t, chi2 and c00 are written; c11p is read back; c01p - C01, c11p -
       C11
   * - 22
     - c01 and c11 are written

The intermediate values xp, c01p, c00p and c11p are written into the slot's
own context entries and read back later, because each context has exactly one
slot in flight. A hit that is not usable writes nothing but the counts. chi2 is
held once per context as the sum of both projections, which is all that the
result reports. It is written only in the backward pass and cleared at the x
slot of the first usable backward hit. The counts hold ``nused``, the hit-error
flag and a flag that the backward pass has applied a hit. ``nused`` is counted
at the y slot of each hit, so both slots of the first usable hit see 0 and
seed their projection.

Reciprocal
""""""""""

S is registered at the end of age 8. The reciprocal normalizes it and looks up
the seed at age 9, forms ``p = M16 * y0`` at age 10, ``e17`` at age 11 and ``y``
at age 12, and ``y`` and ``n`` are registered for age 13. Both products of the
Newton step are Booth trees of their own, so the reciprocal uses no position of
the schedule.

Extrapolation
"""""""""""""

The two extrapolation slots use the positions of the update with other
operands.

.. list-table::
   :header-rows: 1

   * - age
     - first slot (distance)
     - second slot (transport)
   * - 0
     - t of both projections is read; tx * tx and ty * ty at A and X, 28
     - z of both projections is read; dz = zx - zy; dz * c11x at A, 10, and
       dz * tx at X, 14
   * - 3
     - s2 = tx^2 + ty^2
     - x projection as in an update: xp, c01p, u
   * - 4 to 8
     - s2 is passed to the reciprocal at age 8
     - dz * u at U, 6; xp, c01p and c00p are written at ages 4, 5 and 8
   * - 10
     - x of both projections is read; x - BX and y - BY
     -
   * - 13
     - (x - BX) * tx at K0 and (y - BY) * ty at K1, 28
     - dz is formed again; dz * c11y at K0, 10
   * - 16
     - num, the sum of both
     - y projection: c01p and u
   * - 17
     - num * y at TC, 33 - n
     - dz * ty at XC, 14, and dz * u at C00, 6
   * - 19
     - zx is read again, and zx - ZWIN_LO and zx - ZWIN_HI are formed
     -
   * - 20
     - zx - P, or zx when s2 is not positive, with the z window and the
       clamped flag
     - x + (dz * ty) and c00 + (dz * u) of the y projection
   * - 21
     - zx and the clamped flag are written
     - x and c00 of the y projection and zy = zx are written
   * - 22
     -
     - c01 of the y projection is written

The second slot reads zx at its age 0, which is age 24 of the first slot, so
it sees the first slot's write at the end of age 21. ``zx - P`` stands for
``add(zx, sub(0, P))``. The two differ only for ``P = -2^31``, where both lie
far above the z window and are clamped to ``ZWIN_HI``.

The window is decided in the cycle of ``zx - P`` from two margins registered
one cycle earlier. ``zx - P`` lies below ``ZWIN_LO`` exactly when ``P > zx -
ZWIN_LO``, and above ``ZWIN_HI`` exactly when ``P < zx - ZWIN_HI``, and the
saturation of ``zx - P`` changes neither answer. Each comparison is one 33-bit
subtraction from registers, with P taken as 0 when s2 is not positive. Inside
the window only the low 20 bits of ``zx - P`` are kept, because the result
then fits the z field. An empty window (``ZWIN_LO > ZWIN_HI``) gives
``ZWIN_HI`` and the clamped flag for every z, as the model's lower clamp is
followed by its upper one.

Context state and loop closure
""""""""""""""""""""""""""""""

Every field of the context state is a ring of eight clock-gated entries that
turns by one position at every slot boundary while a slot is on its way
through the lane or a finished track waits for the output unit. The entry of
the slot at age a stands at position a / II (rounded down), so every read is a
fixed register and the ring needs no read multiplexer and no context number. A
write at the end of age a loads position (a + 1) / II, where the entry stands
in the next cycle. The write data come from pipeline registers, and the enable
of each written position is registered in the cycle before. The ring stops
only while no slot is on its way and no finished track waits, and then no
context holds a track or a result, so the entries that it leaves unaligned are
never read before a track seeds them again.

A finishing slot that finds the output unit still holding the previous result
gives up its slot, and the context tries again eight slots later. Neither slot
carries a datapath record, so the slot sequencer counts the waiting context
as busy. Otherwise the ring would stand still between the two tries, and the
retry would read another context's entry at position 0.

.. list-table::
   :header-rows: 1

   * - field
     - read at ages
     - written at ages
   * - x (each projection)
     - 3, 10, 20
     - 4, 21
   * - t (each projection)
     - 0, 13, 17
     - 21
   * - c00 (each projection)
     - 6, 13, 20
     - 8, 21
   * - c01 (each projection)
     - 3, 13
     - 5, 22
   * - c11 (each projection)
     - 0, 13, 21
     - 2, 22
   * - z (each projection)
     - 0, 13, 19, 20
     - 2, 21
   * - chi2, counts, clamped
     - 20, 0, result only
     - 21, 1, 21

The last write of a slot is at the end of age 22, and the first read of the
next slot of the same context is at its age 0, which is age 24 of the slot
before. The loop therefore closes in 23 of the 24 cycles.

Every field must be written by the end of age 23 at every ``N_MULT``, so that
the loop closes within 24 cycles. The lane stops at elaboration if the write
ages that its write logic uses break this bound, and the tables here give the
same ages. Simulation cannot show the bound, because any write up to the end
of age ``8 * II - 2`` still lands before the next read of the context and
gives the same results.

A finishing context is read in full at age 0 of its slot, from position 0, so a
track that starts in the same slot writes only from age 1 on.

Three multipliers
"""""""""""""""""

With ``N_MULT = 3`` a slot lasts four cycles (``II = 4``), and each of the
three multipliers takes one product in each of the four phases. The read
path is the same as above: the slot is decided at age -9, the address register
loads at the end of age -5, and the hit stays in the operand register for ages
0 to 3. Products are available three cycles after their issue age, as with
four multipliers.

.. list-table::
   :header-rows: 1

   * - product
     - a, b, s
     - age
     - multiplier (3)
   * - A
     - dz, c11, 10
     - 0
     - 0
   * - X
     - dz, t, 14
     - 0
     - 1
   * - U
     - dz, u, 6
     - 4
     - 2
   * - K0
     - c00p, y, 17 - n
     - 13
     - 0
   * - K1
     - c01p, y, 23 - n
     - 13
     - 1
   * - W
     - r, y, 21 - n
     - 13
     - 2
   * - XC
     - c00p, w, 26
     - 19
     - 0
   * - TC
     - c01p, w, 18
     - 19
     - 1
   * - CHI
     - r, w, 20
     - 19
     - 2
   * - C00
     - K0, c00p, 30
     - 18
     - 0
   * - C01
     - K0, c01p, 30
     - 18
     - 1
   * - C11
     - K1, c01p, 20
     - 18
     - 2

The four products that issue together at age 17 with four multipliers cannot
share one phase of three multipliers, so C00 joins C01 and C11 at age 18 and
XC, TC and CHI move to age 19. Every step up to age 16 keeps its age, and the
steps after the corrections move with them:

.. list-table::
   :header-rows: 1

   * - step
     - age (4 or 5)
     - age (3)
   * - y and n are copied for num * y of the first extrapolation slot
     - 14
     - 15
   * - t is read for the correction
     - 17
     - 18
   * - c00p - C00, or c00 + (dz * u) of the transport
     - 20
     - 21
   * - zx - ZWIN_LO and zx - ZWIN_HI of the first extrapolation slot
     - 19
     - 21
   * - x + XC, t + TC, chi2 + CHI, and zx - P with the z window and the
       clamped flag of the first extrapolation slot
     - 20
     - 22
   * - c01p - C01, c11p - C11
     - 21
     - 21
   * - c00, c01 and c11 are written
     - 21, 22, 22
     - 22
   * - x, t, chi2, zx and the clamped flag are written, and zy = zx of the
       transport
     - 21
     - 23

The last write of a slot is at the end of age 23, and the next slot of the same
context reads its state at its age 0, which is age 32 of the slot before. The
loop therefore closes in 24 of the 32 cycles, which meets the 24-cycle bound.
