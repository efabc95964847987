Interface and behaviour
=======================

This document defines what is seen at the ports and registers of ``vtx_fitter``
and of its partition ``vtx_lane``, closely enough to verify the block from it.
The reference model (``model/vtx_model.py``) implements the arithmetic and the
transaction-level behaviour given here bit for bit.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 120 MHz
   * - ``clk_ro``
     - 1
     - in
     -
     - readout clock, 160 MHz
   * - ``clk_sc``
     - 1
     - in
     -
     - slow-control clock, 40 MHz
   * - ``rst_core_n``, ``rst_ro_n``, ``rst_sc_n``
     - 1 each
     - in
     - asynchronous
     - active-low resets, one per clock
   * - ``cand_valid``, ``cand_ready``, ``cand_last``
     - 1 each
     - in, out, in
     - ``clk_core``
     - candidate stream handshake
   * - ``cand_data``
     - 128
     - in
     - ``clk_core``
     - candidate beat
   * - ``fit_valid``, ``fit_ready``, ``fit_last``
     - 1 each
     - out, in, out
     - ``clk_core``
     - fitted-track stream handshake
   * - ``fit_data``
     - 128
     - out
     - ``clk_core``
     - fitted-track beat
   * - ``pass_in`` / ``pass_out``
     - 144
     - in / out
     - ``clk_ro``
     - raw cluster stream, passed through
   * - ``reg_req``, ``reg_write``
     - 1 each
     - in
     - ``clk_sc``
     - register request and direction (1 = write)
   * - ``reg_addr``
     - 16
     - in
     - ``clk_sc``
     - byte address
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_sc``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_sc``
     - acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_sc``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     -
     - scan shift enable, test mode
   * - ``scan_in`` / ``scan_out``
     - 22 / 22
     - in / out
     -
     - scan chains; bits 4i to 4i+3 belong to ``u_lane<i>``, bits 16 to 19
       are the top's ``clk_core`` chains, bit 20 its ``clk_ro`` chain and
       bit 21 its ``clk_sc`` chain

Streams
-------

Both streams transfer a beat on a rising edge of ``clk_core`` where valid and
ready are both high. A source holds valid, data and last until the beat is
taken. ``cand_ready`` and ``fit_valid`` are low while the core is in reset and
for the two cycles after the synchronized reset is released. ``fit_data`` and
``fit_last`` are 0 from a core reset until the first beat is presented, and
between beats they keep the last beat presented. At most three beats leave on
``fit_*`` in any six consecutive cycles, and these three can leave in
consecutive cycles.

Every 64-bit word on a stream, in the candidate queue, in a hit-list store and
in the reorder buffer is one SEC-DED code word. A beat carries two words: word
0 in bits 63:0 and word 1 in bits 127:64.

SEC-DED code
^^^^^^^^^^^^

The (64,57) code is an extended Hamming code. Code bit ``c[j]`` for j from 1
to 63 is Hamming position j. Parity bits stand at positions 1, 2, 4, 8, 16 and
32. Payload bits ``d[0]`` to ``d[56]`` fill the other positions in rising
order, so ``d[0]`` is at position 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at
7, ``d[4]`` at 9 and ``d[56]`` at 63. The parity bit at position 2^k makes the
XOR of all positions j (1 to 63) with bit k of j set equal to 0. Bit ``c[0]``
is the XOR of ``c[63:1]``, so the whole word has even parity.

The decoder forms the syndrome ``s`` (bit k is the XOR of all positions j with
bit k set) and the overall parity ``P`` (XOR of all 64 bits).

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``P``
     - result
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error, corrected (position ``s``, or ``c[0]`` if ``s`` is 0)
   * - not 0
     - 0
     - double error, uncorrectable

Note that the 64th bit covers the parity bits as well as the data bits. A
version that covers only the data bits would take some double errors (a data
bit at position 3 with the parity bit at position 4) for single errors.

Word types
^^^^^^^^^^

Payload bits ``d[2:0]`` give the word type.

.. list-table::
   :header-rows: 1

   * - ``d[2:0]``
     - type
   * - 0
     - padding
   * - 1
     - candidate header
   * - 2
     - hit
   * - 3
     - fitted track, first row
   * - 4
     - fitted track, second row
   * - 5 to 7
     - not used; such a word is treated as unusable

Candidate format
^^^^^^^^^^^^^^^^

A candidate is one header beat followed by ``ceil(H/2)`` hit beats, with
``cand_last`` high on the last beat only. The header is word 0 of the header
beat, and word 1 of that beat is padding. Hit ``k`` (from 0) is word ``k mod
2`` of hit beat ``k/2``. For odd H, word 1 of the last beat is padding. Hits
are in order of non-decreasing z.

.. list-table:: Header payload
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``d[2:0]``
     - type
     - 1
   * - ``d[9:3]``
     - ``nhits``
     - H, 3 to 64
   * - ``d[21:10]``
     - ``cand_id``
     - candidate number, returned with the track
   * - ``d[56:22]``
     - reserved
     - sent as 0, ignored

.. list-table:: Hit payload
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``d[2:0]``
     - type
     - 2
   * - ``d[4:3]``
     - ``class``
     - material class, selects the scattering noise
   * - ``d[20:5]``
     - ``x``
     - signed, LSB 2^-8 mm
   * - ``d[36:21]``
     - ``y``
     - signed, LSB 2^-8 mm
   * - ``d[56:37]``
     - ``z``
     - signed, LSB 2^-6 mm

Framing
^^^^^^^

The candidate input checks the header and the framing of every candidate.

* The header word must decode as clean or corrected, with type 1 and ``nhits``
  from 3 to 64.
* ``cand_last`` must be high on beat ``ceil(H/2)`` after the header and low on
  every beat before it.

The input is in one of three states. After a well-formed candidate it
expects a header. After a framing error, and after ``rst_core_n``, it drops
beats. Between a header and the candidate's last beat it takes hit beats.

.. list-table::
   :header-rows: 1

   * - state
     - beat
     - action
   * - expect header
     - word 0 clean or corrected, type 1, ``nhits`` 3 to 64, ``cand_last`` low
     - a candidate starts
   * - expect header
     - any other beat
     - ``CNT_DISCARDED`` + 1, go to drop
   * - drop
     - word 0 clean or corrected with type 1
     - handled as in expect header
   * - drop
     - any other beat
     - dropped, not counted
   * - hit beats
     - ``cand_last`` high before beat ``ceil(H/2)``, or low on it
     - the candidate is discarded, ``CNT_DISCARDED`` + 1, go to drop
   * - hit beats
     - ``cand_last`` high on beat ``ceil(H/2)``
     - the candidate is committed, ``CNT_TRACKS_IN`` + 1, go to expect header

A beat that breaks framing is itself dropped, so a beat that ends a
discarded candidate early is never taken as a header. The words that a
discarded candidate wrote into the queue are given back. The decode of word 0
of a beat handled in expect header counts in ``CNT_CORRECTED`` or
``CNT_UNCORRECTABLE``. Hit words are not checked at the input, so an error in
a hit word reaches the lane that fits the track.

The dispatcher decodes each header again when it takes the candidate from the
queue, before it allocates a reorder-buffer slot, because a word can be upset
while it waits. If the header is now uncorrectable, the dispatcher discards
the candidate (``CNT_DISCARDED`` + 1) and skips queue words up to the next
word that decodes as clean or corrected with type 1. This decode does not
count in ``CNT_CORRECTED`` or ``CNT_UNCORRECTABLE``.

The queue accepts at most one beat every two cycles. ``cand_ready`` is low
while the queue has no room for another beat. While any lane is enabled it is
also low while the next beat would go into the bank from which the dispatcher
is still reading, so that a source at full rate cannot lock the dispatcher out
of that bank. The dispatcher counts as still reading a bank when the next beat
would land behind its fetch pointer in that bank, and in the cycle after its
read of that bank has waited for an input write. With every lane disabled the
queue takes exactly 512 beats.

Fitted-track format
^^^^^^^^^^^^^^^^^^^

A fitted track is two beats, with ``fit_last`` high on the second. Tracks
leave in the order in which their candidates were accepted. Words 0 and 1 of
the first beat have type 3, those of the second beat type 4.

.. list-table:: Fitted-track payload
   :header-rows: 1

   * - word
     - bits
     - field
     - format
   * - 0
     - ``d[20:3]``
     - ``x``
     - signed, LSB 2^-8 mm
   * - 0
     - ``d[38:21]``
     - ``tx``
     - signed, LSB 2^-16
   * - 0
     - ``d[56:39]``
     - ``z``
     - signed, LSB 2^-4 mm
   * - 1
     - ``d[20:3]``
     - ``y``
     - signed, LSB 2^-8 mm
   * - 1
     - ``d[38:21]``
     - ``ty``
     - signed, LSB 2^-16
   * - 1
     - ``d[56:39]``
     - ``chi2``
     - unsigned, LSB 2^-4, sum of both projections
   * - 2
     - ``d[16:3]``
     - ``c00x``
     - variance code
   * - 2
     - ``d[30:17]``
     - ``c01x``
     - covariance code
   * - 2
     - ``d[44:31]``
     - ``c11x``
     - variance code
   * - 2
     - ``d[47:45]``
     - ``flags``
     - bit 0 clamped, bit 1 hit error, bit 2 too few hits
   * - 2
     - ``d[54:48]``
     - ``nused``
     - hits applied, 0 to 64
   * - 2
     - ``d[56:55]``
     - reserved
     - 0
   * - 3
     - ``d[16:3]``
     - ``c00y``
     - variance code
   * - 3
     - ``d[30:17]``
     - ``c01y``
     - covariance code
   * - 3
     - ``d[44:31]``
     - ``c11y``
     - variance code
   * - 3
     - ``d[56:45]``
     - ``cand_id``
     - from the header

Words 0 and 1 form the first beat, words 2 and 3 the second.

The output fields are taken from the internal state (next section) as follows,
where ``>>>`` is an arithmetic shift and ``sat18`` clamps to the 18-bit signed
range (0 to 2^18 - 1 for ``chi2``).

* ``x = sat18(x_int >>> 12)``, ``tx = sat18(t_int >>> 12)``, and the same for y.
* ``z = sat18(z_int >>> 2)``.
* ``chi2 = sat18((chi2x_int + chi2y_int) >>> 12)``, with the sum taken in 33
  bits.

A variance code is ``{e[4:0], m[8:0]}`` for an internal value ``v``, with a
negative ``v`` taken as 0. If ``v < 2^9`` then ``e = 0`` and ``m = v``.
Otherwise ``e = msb(v) - 8`` and ``m = v >> e``, where ``msb`` is the index of
the highest set bit. The value is ``m * 2^e`` LSBs of the internal format. A
covariance code is ``{sign, e[4:0], m[7:0]}`` of the magnitude ``|v|`` (with
``-2^31`` taken as ``2^31 - 1``), where ``e = 0`` below ``2^8`` and ``e =
msb(|v|) - 7`` otherwise. A zero value has sign 0.

When fewer than 3 hits of a track were applied, the track has a fixed result:
``x``, ``y``, ``tx``, ``ty``, ``z``, ``chi2`` and all six codes are 0, ``flags``
is 6 (hit error and too few hits), and ``nused`` and ``cand_id`` are as
counted and received.

Track fit
---------

Fixed-point arithmetic
^^^^^^^^^^^^^^^^^^^^^^

All internal quantities are 32-bit two's complement integers standing for
``value * 2^F``.

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - F
   * - position (x or y)
     - ``x``
     - 20 (mm)
   * - slope
     - ``t``
     - 28
   * - position variance
     - ``c00``
     - 30 (mm^2)
   * - position-slope covariance
     - ``c01``
     - 30 (mm)
   * - slope variance
     - ``c11``
     - 34
   * - chi-square of a projection
     - ``chi2``
     - 16
   * - z of the state, per projection
     - ``z``
     - 6 (mm), held in 20 bits
   * - measurement
     - ``m``
     - 20, the hit's x or y shifted left by 12

Three operations are used.

* ``add(a, b)`` and ``sub(a, b)``: the exact sum or difference, clamped to the
  32-bit signed range.
* ``mul(a, b, s)``: the exact 64-bit product ``a * b`` shifted right
  arithmetically by ``s`` bits (rounding toward minus infinity), or left by
  ``-s`` bits where ``s`` is negative, then clamped to 32 bits.
* ``recip(X)`` returns a mantissa ``y`` and a shift ``n`` such that ``1/X``
  is about ``y * 2^(n - 17) * 2^(Fx - 30)`` for an X of format Fx.

``recip(X)`` works as follows. An X of 0 or less is taken as 1. ``n`` is the
number of leading zeros of X as a 32-bit word (1 to 31). ``M = X << (n - 1)``
has bit 30 set, and ``M16 = M[30:15]``. The seed ``y0`` is entry ``i =
M16[14:9]`` of a 64-entry table, ``y0 = floor(2^23 / (129 + 2i))``. One Newton
step follows: ``p = M16 * y0`` (unsigned), ``e17 = (2^32 - p) >> 15`` and ``y =
(y0 * e17) >> 16``. The product of a value ``a`` of format Fa with ``1/X``,
wanted in format Fq, is ``mul(a, y, Fa - Fq + 17 - n + 30 - Fx)``.

Configuration values enter the arithmetic as follows.

.. list-table::
   :header-rows: 1

   * - register
     - internal value
   * - ``NOISE0`` to ``NOISE3``
     - ``Q = NOISE`` (F34)
   * - ``VAR_X``, ``VAR_Y``
     - ``V = VAR << 4`` (F30)
   * - ``SEED_C00``
     - ``SC00 = SEED_C00 << 12`` (F30)
   * - ``SEED_C11``
     - ``SC11 = SEED_C11 << 14`` (F34)
   * - ``BEAM_X``, ``BEAM_Y``
     - ``B = BEAM << 12`` (F20, signed)
   * - ``ZWIN_LO``, ``ZWIN_HI``
     - ``Z = ZWIN << 4`` (F6, signed)

Update with one projection of one hit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The state of a projection is ``(x, t, c00, c01, c11, chi2, z)``. A usable hit
with coordinate ``m``, position ``zh`` and class ``k`` updates it in this
order. There are twelve products.

.. code-block:: text

   dz   = zh - z                                   (21 bits, exact)
   a    = mul(dz, c11, 10);   c01p = add(c01, a)
   u    = add(c01, c01p);     c00p = add(c00, mul(dz, u, 6))
   xp   = add(x, mul(dz, t, 14))
   c11p = add(c11, Q[k])
   r    = sub(m, xp);         S = add(c00p, V)
   (y, n) = recip(S)
   K0   = mul(c00p, y, 17 - n)
   K1   = mul(c01p, y, 23 - n)
   w    = mul(r, y, 21 - n)
   x    = add(xp, mul(c00p, w, 26))
   t    = add(t, mul(c01p, w, 18))
   chi2 = add(chi2, mul(r, w, 20))
   c00  = sub(c00p, mul(K0, c00p, 30))
   c01  = sub(c01p, mul(K0, c01p, 30))
   c11  = sub(c11p, mul(K1, c01p, 20))
   z    = zh

``K0`` has format 30, ``K1`` format 24 and ``w`` format 16.

A hit is usable when its word decodes as clean or corrected and has type 2.
An unusable hit leaves the state as it is and sets the hit-error flag.

Sequence of a track
^^^^^^^^^^^^^^^^^^^

A track of H hits holds its context for ``4H + 2`` slots.

.. list-table::
   :header-rows: 1

   * - slots
     - work
   * - ``2k``, ``2k + 1`` for k = 0 to H - 1
     - forward pass: hit k in x, then in y
   * - ``2H + 2j``, ``2H + 2j + 1`` for j = 0 to H - 1
     - backward pass: hit H - 1 - j in x, then in y
   * - ``4H``
     - extrapolation, first slot: distance to closest approach
   * - ``4H + 1``
     - extrapolation, second slot: transport

Forward pass. Each projection starts unseeded. The first usable hit seeds it
with ``x = m``, ``t = 0``, ``c00 = SC00``, ``c01 = 0``, ``c11 = SC11``, ``chi2 =
0`` and ``z = zh``, and is then applied by the update above (with ``dz = 0``).
So an uncorrectable first hit leaves the seed to the first usable one, and
the fit does not depend on any earlier track of the context.

Backward pass. At its first slot in each projection, before that slot's hit is
considered, the covariance and chi-square are reset: ``c00 = SC00``, ``c01 =
0``, ``c11 = SC11``, ``chi2 = 0``. Position, slope and z are kept. The reported
chi-square therefore covers the backward pass only.

``nused`` counts the usable hits of the forward pass. If it is below 3 the
track gets the fixed result given above.

Extrapolation, first slot. With the backward state at ``z = zx`` (the x
projection's z):

.. code-block:: text

   s2  = add(mul(tx, tx, 28), mul(ty, ty, 28))          (F28)
   num = add(mul(sub(x, BX), tx, 28), mul(sub(y, BY), ty, 28))   (F20)
   (y, n) = recip(s2)
   dz  = sub(0, mul(num, y, 33 - n))                    (F6)
   if s2 <= 0: dz = 0 and the track is clamped
   zt  = add(zx, dz)
   if zt < ZLO: zt = ZLO and the track is clamped
   if zt > ZHI: zt = ZHI and the track is clamped
   zx  = zt

Extrapolation, second slot. Both projections are moved by ``dze = zx - zy``
(exact), each with its own state, and then ``zy = zx``:

.. code-block:: text

   a    = mul(dze, c11, 10);  c01p = add(c01, a)
   u    = add(c01, c01p);     c00  = add(c00, mul(dze, u, 6))
   x    = add(x, mul(dze, t, 14));  c01 = c01p

The reported ``z`` is ``zx``.

Latency
^^^^^^^

A lane issues a slot every ``II = ceil(12 / N_MULT)`` cycles, and context c
owns every eighth slot. The per-track fit latency, from a track's first slot
to the first slot of the next track on the same context, is ``8 * II * (4H +
2)`` cycles: 1,200 for 12-hit tracks at ``N_MULT = 4``. A context whose result
finds the lane's output stage full keeps its result and tries again at each of
its later slots, which adds a multiple of ``8 * II`` to that track.

When the block holds no other candidate or track and ``fit_ready`` is high, a
track's first beat leaves ``fit_*`` at most ``L + H + 10 * II + 24`` cycles
after its candidate's last beat is taken at ``cand_*``, where ``L = 8 * II *
(4H + 2)`` is the fit latency above. Up to ``8 * II - 1`` cycles of this are
the wait for the context's next slot, and each hit adds a cycle to move its
word from the queue into the lane. With ``II = 4`` the bound is ``L + H + 64``
cycles, 515 for 3 hits and 8,384 for 64.

Registers
---------

The register port is a four-phase handshake on ``clk_sc``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. After a read, ``reg_rdata`` is valid
while ``reg_ack`` is high. After a write it holds the value that the addressed
register had before the write (0 for an address not listed). ``reg_rdata``
changes only in the cycle in which ``reg_ack`` rises, and is 0 from a reset of
either domain until the next access is acknowledged. The requester then
lowers ``reg_req``, and ``reg_ack`` falls after it. A new request must wait until ``reg_ack`` is low.
Each access crosses into ``clk_core`` and back through two-stage
synchronizers. At the rated clocks ``reg_ack`` rises at the seventh ``clk_sc``
edge after the edge that launches ``reg_req``, at any phase of the two clocks,
and falls at the second edge after the edge that launches the fall of
``reg_req``. An access therefore takes 10 ``clk_sc`` cycles when the requester
lowers ``reg_req`` at the first edge that sees ``reg_ack``.

Addresses are byte addresses of 32-bit registers. All 16 address bits are
decoded, so an address that is not a multiple of 4 (0x0011, for example) is
not listed. An address not listed reads as 0, and a write to it is ignored and
acknowledged. Bits not listed read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x0000
     - ``CTRL``
     - rw
     - 3:0
     - 0xF
     - lane enables; a disabled lane gets no new candidate and finishes what it holds
   * - 0x0004
     - ``STATUS``
     - r, w1c
     - 1:0
     - 1
     - bit 0 idle; bit 1 write rejected (sticky, cleared by writing 1)
   * - 0x0010 to 0x001C
     - ``NOISE0`` to ``NOISE3``
     - rw, guarded
     - 15:0
     - 0, 4096, 16384, 65535
     - scattering noise added to the slope variance, per material class
   * - 0x0020, 0x0024
     - ``VAR_X``, ``VAR_Y``
     - rw, guarded
     - 15:0
     - 9663
     - measurement variance, LSB 2^-26 mm^2
   * - 0x0028
     - ``SEED_C00``
     - rw, guarded
     - 15:0
     - 2621
     - seed position variance, LSB 2^-18 mm^2
   * - 0x002C
     - ``SEED_C11``
     - rw, guarded
     - 15:0
     - 1049
     - seed slope variance, LSB 2^-20
   * - 0x0030, 0x0034
     - ``BEAM_X``, ``BEAM_Y``
     - rw, guarded
     - 15:0
     - 0
     - beamline position, signed, LSB 2^-8 mm
   * - 0x0038, 0x003C
     - ``ZWIN_LO``, ``ZWIN_HI``
     - rw, guarded
     - 15:0
     - -4000, 4000
     - z window of the extrapolation, signed, LSB 2^-2 mm
   * - 0x0040
     - ``CNT_TRACKS_IN``
     - r
     - 31:0
     - 0
     - candidates accepted whole into the queue
   * - 0x0044
     - ``CNT_TRACKS_OUT``
     - r
     - 31:0
     - 0
     - tracks sent on ``fit_*``, counted when the last beat is taken
   * - 0x0048
     - ``CNT_CORRECTED``
     - r
     - 31:0
     - 0
     - words decoded with a corrected single error
   * - 0x004C
     - ``CNT_UNCORRECTABLE``
     - r
     - 31:0
     - 0
     - words decoded with a double error
   * - 0x0050
     - ``CNT_DISCARDED``
     - r
     - 31:0
     - 0
     - candidates discarded at the input or at dispatch
   * - 0x0054
     - ``CNT_VOTER``
     - r
     - 31:0
     - 0
     - cycles in which some configuration bit had copies that disagreed

The seed slope variance sets how far apart two usable hits of a track may be.
At the second usable hit of a pass the position variance is about ``dz^2 *
SEED_C11`` and must stay below its 2 mm^2 range, so the reset value (0.001)
allows gaps of up to 44 mm. A larger seed also makes the slope-variance update
at that hit subtract two nearly equal numbers, and the reciprocal's relative
error (below 1.1e-4) then decides its result.

The z window is applied with ``ZWIN_LO`` first and ``ZWIN_HI`` second, as in the
extrapolation above. A window with ``ZWIN_LO`` above ``ZWIN_HI`` is empty, and
then every track is reported at ``z = ZWIN_HI`` with the clamped flag set.

The guarded registers hold the fit settings. A write to one of them is taken
only while ``CTRL[3:0]`` is 0 and ``STATUS`` bit 0 is 1. Otherwise the write is
ignored, acknowledged as usual, and sets ``STATUS`` bit 1. So a track is
always fitted with one setting. To change settings, clear ``CTRL``, read
``STATUS`` until bit 0 is 1, write, and set ``CTRL`` again. ``CTRL`` resets
to 0xF, so the first settings after ``rst_core_n`` are written the same way.
Only a rejected fit-settings write sets ``STATUS`` bit 1.

``STATUS`` bit 0 is 1 when no lane holds a track, no reorder-buffer slot is
allocated and the output path is empty. Candidates may still wait in the
queue, and a header that the dispatcher holds while it waits for a lane does
not count, so the procedure above cannot hang.

The counters count up by one per event and wrap at 2^32. They never
saturate, cannot be written and are cleared only by ``rst_core_n``. A counter
takes an event one to three ``clk_core`` cycles after the event is seen at a
port or in a lane. ``CNT_CORRECTED`` and ``CNT_UNCORRECTABLE`` count the
decodes at the input described under Framing and every read of a hit word in
a lane. Each hit word is read four times (two forward and two backward
slots), so one stored word with a single error adds 4.

Each configuration bit is held in three flip-flops. Each copy has its own
majority voter over the three copies and loads the voted value every cycle,
or the written value on a register write. ``CNT_VOTER`` counts a cycle once
however many bits disagree. The voted values drive the lanes directly.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - candidate queue bank
     - input write and dispatcher read in one cycle
     - the write goes first and the read waits a cycle. The input's next beat
       into that bank then waits as under Framing. Order is unchanged
   * - lane hit-list bank
     - candidate write and slot read in one cycle
     - the slot read goes first (fixed schedule) and the write waits
   * - reorder-buffer banks
     - lane result write and head read in one cycle
     - the write goes first; order at ``fit_*`` is unchanged
   * - reorder-buffer write side
     - results of several lanes in one cycle
     - lowest lane index first; order at ``fit_*`` is unchanged
   * - dispatcher
     - lanes of equal load
     - lowest lane index
   * - lane output stage
     - results of two contexts
     - cannot meet: contexts finish in different slots
   * - configuration copy
     - register write and voter write-back in one cycle
     - the write goes to all three copies
   * - counters
     - events from several sources in one cycle
     - each event counts; the counter adds their number
   * - register port
     - read and write
     - cannot meet: one access at a time
   * - register port
     - a new request (a write, for example) while ``reg_ack`` is still high
       after a read
     - not taken: the port keeps ``reg_ack`` high until a ``clk_sc`` edge
       finds ``reg_req`` low, lowers ``reg_ack`` at the next edge and only
       then takes a request. ``reg_rdata`` keeps the read data until the next
       access is acknowledged
   * - register port
     - ``reg_write``, ``reg_addr`` or ``reg_wdata`` changed during an access
     - the port takes them at the ``clk_sc`` edge after the one that first
       registers ``reg_req`` high, and later changes do not affect the access
   * - register port
     - ``reg_req`` lowered before ``reg_ack`` rises
     - the access is still made, and ``reg_ack`` is then high for one
       ``clk_sc`` cycle
   * - register file
     - write to a counter, to ``STATUS`` bit 0 or to an address not listed
     - ignored and acknowledged, with ``STATUS`` bit 1 unchanged
   * - fit settings
     - write while a lane is enabled or ``STATUS`` bit 0 is 0
     - rejected as under Registers. ``cfg_*`` keep their values, so tracks
       in flight finish with the settings they started with
   * - fit settings
     - write taken while candidates wait in the queue or the dispatcher holds
       a header
     - those candidates are fitted with the new settings
   * - lane enable (``CTRL``)
     - write while the dispatcher sends a candidate
     - a candidate holds its reorder-buffer slot from the header on and is
       sent whole, whether or not its lane is still enabled. A header refused
       by its lane goes again to the same lane when no other enabled lane has
       a free track buffer
   * - lane enable (``CTRL``)
     - write that disables the lane chosen for the next candidate
     - a candidate whose dispatch starts in the first ``clk_core`` cycle after
       the register file takes the write can still go to that lane. From the
       write's acknowledge on, a disabled lane gets no new candidate
   * - lane enable (``CTRL``)
     - write while a lane holds tracks
     - the lane finishes them and its results leave at ``fit_*`` in order. A
       lane enabled again can take the next candidate
   * - ``STATUS`` bit 0
     - read while the last track leaves
     - bit 0 rises one ``clk_core`` cycle after the last beat of the last
       track is taken at ``fit_*``
   * - reorder buffer
     - ``fit_ready`` low while all 256 slots are allocated
     - ``fit_valid``, ``fit_data`` and ``fit_last`` hold the head beat, at
       most two more beats wait behind it, and the head read stops. Every
       lane result still goes into its own slot, so ``fit_ready`` never holds
       back ``out_ready`` or a lane. The dispatcher allocates no slot, holds
       the next header and stops reading the queue once its four-word buffer
       is full. The lanes finish what they hold and fall idle. The queue
       takes beats until ``cand_ready`` falls as under Framing. Each track that
       leaves once ``fit_ready`` rises frees a slot for the next candidate
   * - counters
     - read in the ``clk_core`` cycle in which a counter changes
     - the read returns the count before the change, and the next read shows
       it. All 32 bits are taken in one cycle and held while they cross to
       ``clk_sc``, so a read never mixes two counts
   * - counters
     - events that carry a count past 2^32 - 1
     - the count wraps modulo 2^32, also when several events in one cycle
       carry it past, and no counter saturates

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock, except at the register port as described below.
While ``test_mode`` is 1 the reset pins drive the synchronized resets
directly. Each clock may run at or below its rated
frequency, and a minimum reset length is counted in cycles of the clock named
beside it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - 4 cycles of the slower of ``clk_sc`` and ``clk_core`` (100 ns at the
       rated clocks)
     - everything on ``clk_core``: queue (empty), input framing (drops beats
       until a header), dispatcher, lanes (every context idle, buffers free),
       reorder buffer (empty), output stage, configuration (to the reset
       values above), counters, ``STATUS``, and both ends of the register-port
       handshake
   * - ``rst_sc_n``
     - 4 cycles of the slower of ``clk_sc`` and ``clk_core`` (100 ns at the
       rated clocks)
     - the ``clk_sc`` side of the register port and both ends of its handshake;
       ``CTRL``, ``STATUS``, the fit settings and the counters are kept
   * - ``rst_ro_n``
     - 4 ``clk_ro`` cycles (25 ns at 160 MHz)
     - the three pass-through stages, which read 0

No port takes a transfer while the logic behind it is in reset. Tracks in
flight when ``rst_core_n`` arrives are lost, and a candidate in mid-transfer
is dropped up to the next header beat.

Either of ``rst_core_n`` and ``rst_sc_n`` resets both ends of the register
port, each end through a two-stage synchronizer in its own clock, so the two
ends never hold the handshake in different phases. Each end enters reset at
the second edge of its own clock after the reset pin falls, and ``rst_core_n``
also clears the ``clk_core`` end at once. The held request bus has no reset
and ``rst_sc_n`` does not clear the register file, so the signals that load
them change only at their own clock edges. ``reg_ack``
and ``reg_rdata`` fall as soon as either reset is asserted and are 0 while
either end is in reset. With ``test_mode`` at 0, the outcome for an access
that a reset meets is as follows. With ``test_mode`` at 1 the pins clear both
ends at once, for scan, and an access cut by a reset is undefined.

.. list-table::
   :header-rows: 1

   * - reset arrives
     - outcome
   * - while the request waits for the core
     - the access is lost without an acknowledge and never reaches the
       register file
   * - after the register file has taken a write, before ``reg_ack`` rises
     - no acknowledge. The write stays in effect after ``rst_sc_n`` and is
       cleared with the rest of the configuration by ``rst_core_n``
   * - while ``reg_ack`` is high
     - ``reg_ack`` and ``reg_rdata`` fall, and the access itself is complete
   * - while ``reg_req`` is held high
     - the port keeps no record of the access. Once its ``clk_sc`` end leaves
       reset it takes ``reg_req`` as a new request, with the direction,
       address and data present then. A fit-settings write repeated in this
       way after ``rst_core_n`` is rejected and sets ``STATUS`` bit 1,
       because ``CTRL`` is 0xF again

The requester therefore repeats an access that a reset met, either by
holding ``reg_req`` or by dropping it and asking again. The held direction,
address and data in the ``clk_sc`` end are not reset. Each access loads them
before they are used, so no value from before a reset reaches the register
file. Their copies in the ``clk_core`` end and its held read data are cleared
with that end.

The ``clk_core`` end of the port leaves reset two ``clk_core`` edges after the
later of ``rst_core_n`` and ``rst_sc_n`` rises, and the ``clk_sc`` end two
``clk_sc`` edges after it, so at the rated clocks the core end is ready
first. A request that is already high when the ``clk_sc`` end leaves reset, or
that rises in its first cycle, is registered at the next ``clk_sc`` edge and
then handled as any other, so no request is lost. The first access after
``rst_core_n`` finds ``CTRL`` and the fit settings at their reset values,
while ``STATUS`` and the counters already follow any candidates taken since
the release.

Beats that ``cand_*`` takes in the first cycles after ``rst_core_n`` wait in
the queue until the lanes, which leave their own reset two ``clk_core`` cycles
after the top, report a free track buffer. ``rst_ro_n`` touches neither the
register port nor the core. After it, ``pass_out`` stays 0 until the third
``clk_ro`` edge after the synchronized release, and the first word to come
through is the one registered at the first edge after the release.

Pass-through
------------

``pass_out`` equals ``pass_in`` delayed by three rising edges of ``clk_ro``
after the edge that registers it in the neighbour's first stage, four cycles
from edge to edge. The block adds no logic to the stream.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - 1
     - in
     - clock; reset, synchronized again inside the lane
   * - ``in_valid``, ``in_ready``, ``in_last``
     - 1
     - in, out, in
     - candidate beats from the dispatcher
   * - ``in_data``
     - 128
     - in
     - candidate beat, as at ``cand_data``
   * - ``in_tag``
     - 8
     - in
     - reorder-buffer slot of the candidate, held on every beat
   * - ``out_valid``, ``out_ready``, ``out_last``
     - 1
     - out, in, out
     - fitted-track beats to the reorder buffer
   * - ``out_data``
     - 128
     - out
     - fitted-track beat, as at ``fit_data``
   * - ``out_tag``
     - 8
     - out
     - slot of the track, held on both beats
   * - ``cfg_noise0`` to ``cfg_noise3``, ``cfg_var_x``, ``cfg_var_y``,
       ``cfg_seed_c00``, ``cfg_seed_c11``, ``cfg_beam_x``, ``cfg_beam_y``,
       ``cfg_zwin_lo``, ``cfg_zwin_hi``
     - 16 each
     - in
     - voted configuration, used directly
   * - ``stat_load``
     - 11
     - out
     - hit words held by tracks in the lane
   * - ``stat_free``
     - 1
     - out
     - a track buffer is free
   * - ``stat_busy``
     - 1
     - out
     - the lane holds a track or a beat
   * - ``stat_corrected``, ``stat_uncorrectable``
     - 1
     - out
     - one-cycle pulse per hit read with that decode result
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - the lane's four scan chains

Every lane port but ``cfg_*`` is registered inside the lane. The lane takes a
candidate only into a free track buffer, and keeps ``in_ready`` low while none
is free. It chooses the lowest-numbered context with no track, or else the
lowest-numbered context whose second buffer is free. ``stat_free`` and
``stat_load`` may lag a taken header or a freed buffer by up to 8 cycles, and
``in_ready`` alone decides whether a header is taken.

The lane stores no ``cfg_*`` value and reads each one in the slots that use
it, so the ``cfg_*`` inputs must stay constant while ``stat_busy`` is 1 and
for two cycles before a header is offered on ``in_*``, because the top times
the paths into them over two cycles. A change while a track is in flight would
reach that track's later slots and give a result of mixed settings. In
``vtx_fitter`` the register file's write guard keeps to this rule.
