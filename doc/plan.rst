BILBY-M2L specification
=======================

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics. One engine turns the 64 Chebyshev-node equivalent charges of a source cell into the 64 local-expansion contributions of a target cell, for one interaction offset at a time. The accelerator places 64 engines in eight rows of eight. The engines of a row share one factor stream, which enters each engine on its west edge and leaves on its east edge into the next engine.

The engine is hardened once as an ASAP7 macro for 1.25 GHz (800 ps) at the SS corner, and the same layout is signed off at 1.125 GHz (889 ps) as well. This document is the plan of the block: what it computes, its schedule, memories, floorplan and clocking. The ports, registers and the behaviour that you can observe at them are in the interface specification (``doc/interface.rst``).

Computation
-----------

For one pair, the engine takes the source charges ``q[0..63]`` and the factors of one offset: node weights ``w[0..63]``, the V-transpose factor ``Vt[k][j]`` (``r`` rows of 64), the singular values ``sigma[0..r-1]`` and the U-transpose factor ``Ut[k][i]`` (``r`` rows of 64). The rank ``r`` is 1 to 32. Factors, weights and singular values are Q1.15. Charges and intermediates are 16-bit signed integers. Accumulators are 40 bits and results 32 bits, all two's complement.

The result is computed in five steps. Every narrowing rounds half away from zero and then saturates, and the table below fixes each one. ``rnd(x, n)`` is ``x`` divided by ``2^n`` and rounded half away from zero, which for ``n`` of 1 or more is ``floor((x + 2^(n-1) - s) / 2^n)`` with ``s`` = 1 for negative ``x`` and 0 otherwise. ``rnd(x, 0)`` is ``x``. ``sat16`` clamps to -32768 .. 32767 and ``sat32`` to -2^31 .. 2^31 - 1.

.. list-table:: Arithmetic of one pair
   :header-rows: 1

   * - Step
     - Operation
     - Operand widths
     - Result
   * - Weighting
     - ``wq[j] = sat16(rnd(w[j] * q[j], 15))``, j = 0..63
     - 16 x 16 signed, 32-bit product
     - 16 bits
   * - V stage
     - ``t[k] = sum over j of Vt[k][j] * wq[j]``, k = 0..r-1
     - 16 x 16 signed products, 40-bit sum
     - 40 bits, no rounding
   * - Narrowing
     - ``tn[k] = sat16(rnd(t[k], v_shift))``
     - 40 bits
     - 16 bits
   * - Scaling
     - ``s[k] = sat16(rnd(sigma[k] * tn[k], s_shift))``
     - 16 x 16 signed, 32-bit product
     - 16 bits
   * - U stage
     - ``L[i] = sum over k of Ut[k][i] * s[k]``, i = 0..63
     - 16 x 16 signed products, 40-bit sum
     - 40 bits, no rounding
   * - Output
     - ``out[i] = sat32(rnd(L[i], o_shift))``
     - 40 bits
     - 32 bits

The shifts ``v_shift``, ``s_shift`` and ``o_shift`` are 0 to 31 and belong to the offset. A sum of 64 products of 16-bit operands is at most 2^36 in magnitude, so the 40-bit accumulators never overflow. The Python model in ``model/`` follows this table and is the reference for every result.

Lanes and schedule
------------------

The MAC array has 16 lanes in four groups of four. Lane ``4 g + m`` is member ``m`` of group ``g``, and bank ``g`` of the active buffer feeds group ``g``. Each lane has one 16 x 16 multiplier, pipelined ahead of a 40-bit accumulator that adds one product every cycle, and a drain register. The accumulate loop itself is one cycle. Elaboration stops on any other lane count, because the pass shapes below are built on four groups of four lanes.

A pair of rank ``r`` needs ``64 r`` products in its V stage and ``64 r`` in its U stage. With 16 lanes busy in every cycle that is ``4 r`` cycles for each stage and ``8 r`` for the pair, which the schedule below reaches at every rank from 10 to 32. Release 2.0 handled the ranks in blocks of four, so a rank that was not a multiple of 4 took as long as the next one. Release 3.0 splits the leftover ranks over more lanes and packs the U passes back to back, which takes a new bank word format (see Bank word format).

V passes
~~~~~~~~

In the V stage each lane owns one rank ``k`` and adds ``Vt[k][j] * wq[j]`` over a slice of the nodes ``j``, one node a cycle. A pass of ``R`` ranks takes ``4 R`` cycles, and each of its ranks is split over ``16 / R`` lanes. In the full, half and quarter shapes the four members of a group take four ranks of one node, so the scale unit drives one 16-bit operand to each group. In the eighth and sixteenth shapes, which take the ranks that are left over after the blocks of four, the members of a group work on different nodes in the same cycle, so members 1 to 3 get operands of their own, which they load only in those two shapes.

.. list-table:: V pass shapes (pass whose first rank is k0, cycle t of the pass)
   :header-rows: 1

   * - Shape
     - Ranks
     - Cycles
     - Rank of lane 4 g + m
     - Node in cycle t
   * - full
     - 16
     - 64
     - ``k0 + 4 g + m``
     - ``t``
   * - half
     - 8
     - 32
     - ``k0 + 4 (g mod 2) + m``
     - ``32 floor(g / 2) + t``
   * - quarter
     - 4
     - 16
     - ``k0 + m``
     - ``16 g + t``
   * - eighth
     - 2
     - 8
     - ``k0`` for members 0 and 3, ``k0 + 1`` for members 1 and 2
     - ``16 g + 8 floor(m / 2) + t``
   * - sixteenth
     - 1
     - 4
     - ``k0``
     - ``16 g + 4 m + t``

In every shape but the full one, the sum for one rank is split over several lanes. The partial sums are added exactly in 40 bits before the narrowing, so ``t[k]`` is the sum of the arithmetic table and the result stays bit-exact with the model. The V stage of a pair takes ``4 r`` cycles. Its passes follow the rank: the blocks of four ``4 floor(r / 4)`` take full, half and quarter passes as in release 2.0, and the ``r mod 4`` ranks left take an eighth pass for two of them and a sixteenth pass for one.

.. list-table:: V passes of a pair, in order
   :header-rows: 1

   * - Rank
     - Passes
     - First rank of the last pass
   * - 1, 2, 3
     - sixteenth; eighth; eighth, sixteenth
     - 0, 0, 2
   * - 4 to 7
     - quarter, then as for ``r - 4``
     - 0, 4, 4, 6
   * - 8 to 11
     - quarter, quarter, then as for ``r - 8``
     - 4, 8, 8, 10
   * - 12 to 15
     - half, quarter, then as for ``r - 12``
     - 8, 12, 12, 14
   * - 16 to 19
     - half, quarter, quarter, then as for ``r - 16``
     - 12, 16, 16, 18
   * - 20 to 23
     - full, quarter, then as for ``r - 20``
     - 16, 20, 20, 22
   * - 24, 26, 27
     - full, half, then as for ``r - 24``
     - 16, 24, 26
   * - 25
     - full, quarter, quarter, sixteenth
     - 24
   * - 28 to 31
     - full, half, quarter, then as for ``r - 28``
     - 24, 28, 28, 30
   * - 32
     - full, full
     - 16

Larger passes go first, so that the last pass is short and its ranks are the last that the U stage reads. A pass is drained one rank a cycle after it ends, so a pass of ``R`` ranks must be followed by a pass of at least ``R`` cycles. That is why rank 25 takes two quarter passes instead of a half pass before its sixteenth pass.

Drain and reduction
~~~~~~~~~~~~~~~~~~~

At the end of each pass the accumulators are copied into the drain registers, and the lanes start the next pass in the next cycle. The drain registers form one chain that shifts towards lane 0. After a V pass the scale unit takes one rank a cycle in rank order, through two sets of four taps, A and B, one tap of each set in every group.

.. list-table:: Reduction taps of group g
   :header-rows: 1

   * - Shape
     - Cycle in which the drain loads
     - Later cycles
     - Taps added for a rank
   * - full, half, quarter
     - A: accumulator of lane ``4 g``
     - A: drain register of lane ``4 g + 1``, shifted one lane a cycle
     - A of group 0 (full), groups 0 and 2 (half), all four (quarter)
   * - eighth
     - A and B: accumulators of lanes ``4 g`` and ``4 g + 3``, rank ``k0``
     - A and B: drain registers of lanes ``4 g + 1`` and ``4 g + 2``, rank ``k0 + 1``
     - A and B of all four groups
   * - sixteenth
     - A and B as for eighth, first half of the rank
     - A and B as for eighth, second half of the rank
     - A and B of all four groups in both cycles

The A and B sums are formed in parallel, each of up to four values, and the next stage adds them, together with the first half of a sixteenth pass and the narrowing's rounding offset. A rank of the full, half, quarter and eighth shapes therefore reaches the multiplier in the same cycle as in release 2.0, and the rank of a sixteenth pass one cycle later. A pass of ``R`` ranks is drained in ``R`` cycles (two for a sixteenth pass). After a U pass the chain shifts two lanes a cycle into the output formatter.

Scale unit
~~~~~~~~~~

The scale unit owns the one scale multiplier. It narrows and scales each ``t[k]`` as it arrives from the drain, and it weights the charges of the pairs ahead in every cycle that scaling leaves free. Scaling goes first, because the U stage reads ``s[k]`` in a fixed cycle. The multiplier takes one product a cycle through four stages: the operand registers, two 16 x 8 partial products, the rounded sum, and the shift and saturation.

The singular values of the current pair are fetched ahead into a queue of four, and the weights of the pairs ahead, each with its charge, into a queue of four, both from the scale macro's read slots in even cycles. The singular values have those slots first. A scaled value is written into the ``s`` buffer and, in the same cycle, it can go straight into the operand registers when the U stage reads it then.

Weighted charges pass through three buffers of 64 x 16 bits. The weighting writes the staging buffer. A complete staging buffer is copied in one cycle into the holding buffer as soon as that is empty, and the holding buffer is copied into the operand buffer that the V passes read when its pair starts. The weighting of a pair therefore runs up to two pairs ahead of the MAC array, and starts as soon as the weight reads of the pair before it have been issued. A weighting whose staging buffer is still waiting for the holding buffer stops at its first product. The look-ahead matters at ranks 10 and 11, where the multiplier must do 74 and 75 products in 80 and 88 cycles: weighting only the next pair, as release 2.0 did, leaves its last weighted charge in place about 4 cycles after the next pair should start at rank 10.

Timing of the last V pass
~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the cycle in which the sequencer issues the last element of the last V pass, the accumulators hold the pass's first rank ``k0`` in cycle 5, its A and B sums are in their registers in cycle 6, ``t[k0]`` with its rounding offset in cycle 7, and ``s[k0]`` leaves the multiplier in cycle 10. That is the cycle in which the operand of U cycle 8 is read when the first U pass starts right after the V stage. Rank ``k0 + c`` follows ``c`` cycles later and is read ``c`` cycles later. The rank of a sixteenth pass leaves the multiplier in cycle 11. The U stage can therefore start without a gap when the last pass starts at rank 8 or above (9 for a sixteenth pass), which the pass table gives at every rank from 10, and otherwise the first U pass waits ``8 - k0`` cycles (``9 - k0`` after a sixteenth pass).

U passes
~~~~~~~~

In the U stage each lane owns one ``i`` and ``s[k]`` is broadcast to every group, one ``k`` a cycle in increasing order. There are four U passes of ``r`` cycles, for ``i`` = ``16 u + 4 g + m`` in pass ``u``. They are packed back to back: position ``s = u r + k`` of the U stage (pass ``u``, rank ``k``) is read in cycle ``s mod 4`` of bank word ``32 + floor(s / 4)``, so a pass boundary can fall inside a word. The lanes restart their accumulators at each pass boundary, as between any two passes, and each pass drains its 16 results in 8 beats over 8 cycles. A U pass shorter than 8 cycles waits at its end until its drain has left.

Pairs run in order: V(p), U(p), V(p+1), U(p+1), and the V stage of the next pair starts in the cycle after the last U pass ends. A pair of rank 1, whose sixteenth pass drains 9 cycles after it starts, starts at least 4 cycles after the last U pass of the pair before it has ended, so that the U drain has left. The operands ``wq`` and ``s`` leave the scale unit through one register stage in each group of lanes, because one bus can't reach all multipliers across the die in one cycle.

Pair interval
~~~~~~~~~~~~~

A pair takes ``4 r`` cycles of V passes and ``4 r`` of U passes, exactly 8 cycles per unit of rank at every rank from 10 to 32 (256 cycles at rank 32, as the requirements state). Below rank 10 the one scale multiplier binds. It does 64 weightings and ``r`` scalings for each pair, ``64 + r`` products, which fit in ``8 r`` cycles only from rank 10 (74 in 80; at rank 9, 73 in 72). Even with every product spread over all 17 multipliers of the engine, ``(129 r + 64) / 17`` cycles exceed ``8 r`` at every rank up to 9, and the result port's 32 beats a pair bind below rank 4. So 8 cycles per unit of rank is reachable from rank 10 and not below.

Below rank 10 the weighting sets the interval. The weight reads of a pair follow those of the pair before it without a gap, one read of two weights in every even cycle of the scale macro, which is exactly as fast as the multiplier takes them. A pair therefore takes its ``64 + r`` products plus every cycle in which the weight queue runs dry, and that happens only as the pair starts. The singular values are fetched ahead then, and their first ``b = min(ceil(r / 2), 3)`` reads take consecutive read slots, because the queue of singular values accepts three reads before the first V drain. These reads hold back ``2 b`` weights. The weight queue runs empty during the fetch. After it each scaling leaves one weight more in the queue, and each read slot that the queue passes over, or that a later read of singular values takes, removes two, so the queue meets the next fetch with one spare weight when ``r`` is odd and covers one of those cycles. The later reads, one at ranks 7 and 8 and two at rank 9, come with the four scalings of the first V drain, when the multiplier takes no weights, and cost no cycle. The interval is therefore ``64 + r + 2 b - (r mod 2)`` cycles. That is ``64 + 2 r`` at ranks 1 to 6, and ``70 + 2 floor(r / 2)`` at ranks 7 to 9 (76, 78 and 78), where only three of the ``ceil(r / 2)`` reads of singular values delay the weighting. At every rank up to 9 it is longer than the MAC array's own time, ``8 r`` plus the wait of the first U pass, the short U passes and the tail wait of rank 1, which is 73 cycles at rank 9 and less below. At rank 10 the same count gives 80 cycles, equal to ``8 r``.

The table gives the steady-state interval between pairs of one offset, with the charges of the next pairs queued, ``res_ready`` high and the loads hidden, for every rank. Below rank 10 the expected interval is the count above, and the interval at most is release 2.0's. The ranks run of the testbench measures every rank. It checks ranks 10 to 32 against the expected interval and ranks 1 to 9 against the interval at most.

.. list-table:: Pair interval with 16 lanes
   :header-rows: 1

   * - Rank
     - MAC cycles
     - Expected interval
     - Interval at most
     - Bound by
     - Pairs per offset for hidden loads

   * - 1
     - 8
     - 66
     - 76
     - weighting
     - 6

   * - 2
     - 16
     - 68
     - 76
     - weighting
     - 6

   * - 3
     - 24
     - 70
     - 80
     - weighting
     - 6

   * - 4
     - 32
     - 72
     - 80
     - weighting
     - 6

   * - 5
     - 40
     - 74
     - 84
     - weighting
     - 6

   * - 6
     - 48
     - 76
     - 85
     - weighting
     - 5

   * - 7
     - 56
     - 76
     - 86
     - weighting
     - 5

   * - 8
     - 64
     - 78
     - 87
     - weighting
     - 5

   * - 9
     - 72
     - 78
     - 96
     - weighting
     - 5

   * - 10
     - 80
     - 80
     - 80
     - MAC array
     - 5

   * - 11
     - 88
     - 88
     - 88
     - MAC array
     - 5

   * - 12
     - 96
     - 96
     - 96
     - MAC array
     - 4

   * - 13
     - 104
     - 104
     - 104
     - MAC array
     - 4

   * - 14
     - 112
     - 112
     - 112
     - MAC array
     - 4

   * - 15
     - 120
     - 120
     - 120
     - MAC array
     - 4

   * - 16
     - 128
     - 128
     - 128
     - MAC array
     - 3

   * - 17
     - 136
     - 136
     - 136
     - MAC array
     - 3

   * - 18
     - 144
     - 144
     - 144
     - MAC array
     - 3

   * - 19
     - 152
     - 152
     - 152
     - MAC array
     - 3

   * - 20
     - 160
     - 160
     - 160
     - MAC array
     - 3

   * - 21
     - 168
     - 168
     - 168
     - MAC array
     - 3

   * - 22
     - 176
     - 176
     - 176
     - MAC array
     - 3

   * - 23
     - 184
     - 184
     - 184
     - MAC array
     - 3

   * - 24
     - 192
     - 192
     - 192
     - MAC array
     - 3

   * - 25
     - 200
     - 200
     - 200
     - MAC array
     - 2

   * - 26
     - 208
     - 208
     - 208
     - MAC array
     - 2

   * - 27
     - 216
     - 216
     - 216
     - MAC array
     - 2

   * - 28
     - 224
     - 224
     - 224
     - MAC array
     - 2

   * - 29
     - 232
     - 232
     - 232
     - MAC array
     - 2

   * - 30
     - 240
     - 240
     - 240
     - MAC array
     - 2

   * - 31
     - 248
     - 248
     - 248
     - MAC array
     - 2

   * - 32
     - 256
     - 256
     - 256
     - MAC array
     - 2

Loads
~~~~~

One offset's load takes 263 beats at one beat a cycle. With the credits of eight engines, about 290 cycles pass from a buffer's release to its next header. The weighting of the next offset's first pair needs that header, and it must end before that pair's V stage. A load is therefore hidden when the offset's ``m`` pairs last at least 290 cycles plus the weighting time, about ``2 (32 + ceil(r / 2)) + 12`` cycles, so ``m`` is the smallest count with ``m`` times the expected interval at least that sum. The table gives ``m`` for every rank: two at ranks 25 to 32 (at rank 32, 512 cycles against about 398, as the requirements state), three at ranks 16 to 24, four at ranks 12 to 15, five at ranks 6 to 11 and six below. With fewer pairs the engine idles at the start of each offset by about the difference. The counts assume that the last scale beat of a load comes at least 16 cycles before its header. A later one delays READY by up to 17 cycles, and the offset's first pair by as much.

Pass rules
----------

These rules keep the lanes from stalling inside a pass and the results in order.

1. A pair starts with its weighting only when its descriptor is at the head of the queue, its charges have all arrived, its factor buffer is ready for it (see the buffer rules in the interface specification), the weight reads of the pair before it have been issued and fewer than two pairs are waiting for the MAC array.
2. A pair's first V pass starts only when the weighted charges of the pair are in the holding buffer and the pair before it has ended. Every V pass is followed at once by the next pass of the pair, because its drain is read, one rank a cycle, before the next pass ends.
3. A U pass starts only when ``s[k]`` will be ready by cycle ``k`` of the pass, and the result FIFO of 24 beats has room for the 8 beats of the pass plus every beat of earlier passes that has not yet been written into it. The drain registers are then empty when the pass ends. This carries ``res_ready`` back to pass boundaries, and holds the U passes of ranks 1 to 7, which end before their drain has left.
4. A pair enters the MAC array (its first V pass starts) only after every result beat of the pair two before it has left the engine, because the output formatter keeps the target IDs of two pairs, by pair parity. Rule 3 keeps this under any ``res_ready`` pattern: the last U pass of pair ``p + 1`` needs room for its 8 beats beyond the 24 beats of the pair's other passes, and the FIFO has that room only when no beat of pair ``p`` is left in it.
5. The buffer of a pair whose descriptor carries the last-use bit is freed when the last bank word of its U stage has been read.

Memories
--------

All memories are single-port fakeram7 macros of the platform, each behind a wrapper module. A read returns data on ``rd_out`` one cycle after the address, and ``rd_out`` holds that value until the next read of the same macro. A write does not change ``rd_out``.

.. list-table:: Memories
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Contents
   * - fakeram7_64x256
     - 8
     - m2l_sram_bank
     - V-transpose and U-transpose factors, four banks for each of the two factor buffers
   * - fakeram7_256x32
     - 1
     - m2l_sram_scale
     - singular values and node weights, 128 words for each buffer
   * - fakeram7_128x64
     - 1
     - m2l_sram_charge
     - charge queue, eight vectors of 16 words

Bank word format
~~~~~~~~~~~~~~~~

The factor banks are sliced by lane group. Bank ``g`` of a buffer serves lanes ``4 g`` to ``4 g + 3``, and one 256-bit word holds the factors of those four lanes over four consecutive cycles. All four banks of the active buffer are read together once every four cycles, and each lane picks its factor from ``rd_out`` through a 4-to-1 multiplexer for each buffer. The layout of every word, for each pass shape, is in the interface specification (section Factor stream, Bank words), because the row scheduler builds the stream from it.

Scale memory
~~~~~~~~~~~~

Buffer ``t`` owns words ``128 t`` to ``128 t + 127``. Word ``128 t + x`` holds ``sigma[2x]`` in bits 15..0 and ``sigma[2x + 1]`` in bits 31..16 for x = 0..15, and ``w[2(x - 16)]`` and ``w[2(x - 16) + 1]`` likewise for x = 16..47. The other words are unused. The shifts and rank of each buffer are held in registers of the offset table, not in the macro, because the datapath needs them in every cycle.

The scale macro has one port for both buffers. The compute side reads in even cycles and the loader writes in odd cycles, counted from the end of core reset, so neither side waits. A read gives two weights or two singular values, which is enough for the single multiplier.

Charge memory
~~~~~~~~~~~~~

The charge macro holds eight vector slots of 16 words. Word ``16 n + x`` holds beat ``x`` of the vector in slot ``n``. Input beats are written in odd cycles and the scale unit reads in even cycles.

Factor loading
--------------

An offset is loaded as 263 beats of the factor stream, in any order: the 256 bank words, two beats of singular values, four beats of node weights and the header, which comes last. The stream format is in the interface specification. A scale beat (256 to 261) goes to a one-beat staging register, from which it is written into the scale macro as eight words over 16 cycles. Scale beats must therefore arrive at least 16 cycles apart, which the row scheduler does by interleaving them among the bank beats, so a load still takes 263 cycles.

Every valid beat leaves on ``fac_out`` exactly three cycles after it arrived, through three register stages at the west edge, in the centre column and at the east edge. Only buffers sit between these registers, and nothing in the engine stops or delays this path except the core reset and the three cycles after it. The latency is the same in every engine.

With two pairs per offset at rank 32 and 16 lanes, a buffer is freed when the last U pass of the offset's second pair ends. The offset after next needs that buffer 384 cycles later, when the weighting of its first pair starts during U of the pair before. The row scheduler needs about 290 cycles to collect the credits of eight engines and send 263 beats, so the load hides behind compute.

Units
-----

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Factor loader
     - m2l_factor_loader
     - forward pipeline, bank and scale-macro writes, staging register, buffer states and offset table
   * - Charge queue
     - m2l_charge_queue
     - input skid buffer behind the registered ``chg_ready``, charge macro, descriptor FIFO of eight
   * - Scale unit
     - m2l_scale_unit
     - reduction of the partial sums over the A and B taps, one 16 x 16 multiplier, shifter, rounding and saturation, queues of singular values and weights, ``wq`` staging, holding and operand buffers (64 x 16 each), ``s`` buffer (32 x 16), operand buses of four lanes for each group
   * - MAC array
     - m2l_mac_array, m2l_mac_lane
     - 16 lanes in four groups with an operand register for each lane, multiplier, accumulator and drain chain
   * - Sequencer
     - m2l_sequencer
     - pair and pass schedule, bank and scale-macro read addresses, buffer use
   * - Output formatter
     - m2l_output_formatter
     - 40-to-32-bit narrowing, two results a beat, 24-beat result FIFO, ``res_free`` credits
   * - Control port
     - m2l_control_port
     - cfg_clk bridge, register file, counters
   * - Wrappers
     - m2l_sram_bank, m2l_sram_scale, m2l_sram_charge, m2l_clock_gate, m2l_sync, m2l_reset_sync
     - macros, clock gate, synchronizers

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup and hold uncertainty
     - Domain
   * - core_clk
     - 800 ps (1.25 GHz), 889 ps (1.125 GHz)
     - 10 ns
     - 27 ps and 8 ps
     - everything except the cfg side of the control bridge
   * - cfg_clk
     - 4 ns
     - 10 ns
     - 120 ps and 8 ps
     - request and acknowledge side of the control port

The clocks are asynchronous to each other. The control port carries a request from cfg_clk into core_clk as a synchronized level with the address, write flag and write data held, and returns the acknowledge the same way with the read data held. The register file lives in the core_clk domain.

Each domain has its own reset, ``core_rst_n`` and ``cfg_rst_n``. Each is asserted asynchronously and released through a two-stage reset synchronizer in its domain. Every other register has a synchronous reset from that synchronizer, because no ASAP7 scan flop has an asynchronous reset. The exceptions are the two port registers ``chg_ready`` and ``ctl_ack``, which are cleared asynchronously by the synchronized reset so that no port accepts a transfer in the cycle in which reset arrives. These two and the reset synchronizers stay out of the scan chains.

The clock gate wrapper opens its gate while its domain is in reset, so that the synchronous reset reaches gated registers. The held address, write data, write flag and read data of the bridge have no reset, and their gates do not open during reset: their load enables are blocked during their own domain's reset instead. A reset of one side therefore never changes data that the other side may be sampling.

There are two modes. In func, ``scan_en`` and ``scan_mode`` are 0. In shift, both are 1, both clocks run at 10 ns, every clock gate is open through its test enable, and each reset synchronizer passes its reset input straight through. Scan is full scan with 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14 hold core_clk flops and chain 15 holds cfg_clk flops, so no chain crosses a domain. The reset synchronizers, the first stage of each synchronizer and the two asynchronously cleared port registers are not in the chains.

Clock tree
~~~~~~~~~~

core_clk enters at the middle of the south edge and rises to a root buffer in the centre column. From there the tree feeds the two bank-pair columns on each side and the centre column. Clock gates sit at the leaves, beside the registers that they gate, so that no gate adds delay high in the tree. The ten macro clock pins are sinks of the register tree, about 40 ps ahead of the registers, which gives the macros' 50 ps input hold with few delay cells. The targets at SS are 350 ps of insertion delay and 80 ps of skew. At least 85% of flops sit behind a clock gate: every data register of the lanes, the forward path, the buffers and the register file is gated by its own enable. The CONTROL register is the exception. It is a single flop whose load enable is the write decode, and it sits on an ungated leaf like the other single-flop control registers.

Floorplan
---------

The die is fixed at the outline of the RTL freeze, 264.222 x 131.760 um, with a core of 262.062 x 129.600 um inside a margin of 1.08 um. That outline was sized for 53% utilization, counting standard cells and macros over the core, with the first build's 4,840 um2 of cells and 13,161 um2 of macros. The sliced V passes add about 900 um2 of cells, and synthesis for 800 ps adds faster adders and more SLVT cells, which put release 2.0's routed layout at 60.1%. The schedule of release 3.0 adds about 1,000 um2 more, and its routed layout stands at 63.1% (run r23). The outline stays fixed, so the utilization follows the cell area and is bounded by the placer's density, not by a target. From west to east:

.. list-table:: Floorplan, west to east
   :header-rows: 1

   * - x (um, approx.)
     - North
     - Middle band
     - South
   * - 0 to 10
     - forward stage 1, ``fac_in`` pins
     -
     -
   * - 10 to 43
     - bank 0 of buffer 0
     - lanes, read path
     - bank 0 of buffer 1
   * - 43 to 83
     - lanes 0 to 7, logic of banks 0 and 1
     - lanes
     - the same
   * - 83 to 116
     - bank 1 of buffer 0
     - lanes
     - bank 1 of buffer 1
   * - 116 to 152
     - charge and scale macros side by side, ``chg`` pins
     - forward stage 2, scale unit, sequencer
     - control port, output formatter, core_clk pin
   * - 152 to 185
     - bank 2 of buffer 0
     - lanes
     - bank 2 of buffer 1
   * - 185 to 225
     - lanes 8 to 15, logic of banks 2 and 3
     - lanes
     - the same
   * - 225 to 258
     - bank 3 of buffer 0
     - lanes
     - bank 3 of buffer 1
   * - 258 to 268
     - forward stage 3, ``fac_out`` pins
     -
     -

Each pair of banks faces a shared logic column with its pin edge, and the south banks are mirrored in y so that their read data lies next to the middle band. Banks sit flush with the north and south core edges, so that no short rows are left beside them. Signals route on M1 to M7 and may cross the macros on M5 to M7. ``fac_in`` and ``fac_out`` pins lie on M4 and M6 at identical offsets, so that abutted engines connect straight across. North and south pins use M5 and M7. The grid has M1 and M2 rails, M5 and M6 straps to the macros' M4 supply pins, and M8 and M9 meshes, whose M9 straps are the block's supply pins. Over every memory the macro grid lays its own M5 straps at 2.7 um, twice the core's density, joined to the M4 pins below and the M6 straps above, because the charge and scale memories draw a bank's current over a quarter of its area (run r18). The static drop must stay within 1.8% per rail at 1.25 GHz, with 3.34 mW for each active macro, so that the array keeps its share of the 3% (the integration notes give both shares), and within 3% at 1.125 GHz with 3 mW.

Abutment seam
~~~~~~~~~~~~~

Two engines of a row abut with no gap, so every shape near the west edge of one engine faces the shapes near the east edge of its western neighbour. The routing tracks start from the die's origin. The first M3, M5 and M7 tracks lie at x = 0.009, 0.012 and 0.016 um, so a wire on them covers x = 0 to its width (0.018, 0.024 and 0.032 um). At the east edge, x = 264.222 um, the last M3 track's wire ends exactly on the edge and the last M5 track's 0.006 um inside it. A wire on the last M3 track of one engine would therefore touch a wire on the first M3 track of its neighbour, and M5 wires would stand 0.006 um apart where the rules ask for 0.024 um. The factor pins on M4 and M6 at both edges are the likeliest reason for the router to use those tracks.

A shape is near the seam when it lies closer to the west or east edge than the spacing that the technology LEF gives its layer. That spacing is taken by the shape's width from the parallel run length table, with the corner spacing, and with the end-of-line and end-to-end spacings where the edge facing the seam is a line end (narrower than the end-of-line width). The bands are 0.018 to 0.031 um on M1 to M3, up to 0.072 um on M4 to M7, and up to 1 um on M8 and M9 for the widest wires. A cut is near the seam within its cut spacing, 0.018 um on V1 and V2, 0.034 um on V3 to V6, 0.046 um on V7 and 0.057 um on V8. Each shape near the seam must be one of these:

- a factor pin that meets its twin on the same layer at the same height and with the same depth, so that the two become one wire after abutment;
- a shape on a factor pin's net whose neighbours across the seam, within the spacing that the pair of shapes needs, all lie on the twin's net.

``make seam-check`` holds the final GDS to this rule, with the nets taken from the final DEF, and ``make seam-drc`` runs the flow's KLayout deck over a strip of two abutted engines, 3 um on each side of the seam, which is three times the largest spacing in the deck. A marker of the pair that neither engine shows alone at the same place is a seam fault. If either check finds a fault, the fix belongs in the floorplan, as routing blockages along both edges on the layers concerned, as wide as the layer's band and clear of the pins. The layout of release 3.2 needs none (run r31). The router used no first or last M3, M5 or M7 track, and every shape near an edge is on M4 or M6 and on a factor net.

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1

   * - Budget
     - Figure
   * - Period
     - 800 ps at SS, 0.63 V, 100 C, with 27 ps setup uncertainty and 5% OCV; the layout also signs off at 889 ps
   * - West input to first register
     - 45% of the period less 27 ps, about 333 ps at 800 ps (373 ps at 889 ps)
   * - Last register to east output
     - about 333 ps at 800 ps from the mean clock arrival at the registers
   * - North ports
     - 50% of the period less 27 ps, about 373 ps at 800 ps
   * - South ports
     - 55% of the period less 27 ps, about 413 ps at 800 ps
   * - Control port
     - 60% of 4 ns less 120 ps, about 2,280 ps
   * - SRAM read
     - about 218 ps typical, derated 10% for a typical-only view
   * - Cells
     - about 50,000 at 16 lanes
   * - Idle standard-cell power
     - at most 15% of the sustained workload's at SS, TT and FF, and at most 2.71 mW at 1.25 GHz and 2.46 mW at 1.125 GHz at TT
   * - Standard-cell leakage at SS
     - at most 60% of release 3.1's at each clock: 0.452 mW on the workload, 0.559 mW idle
   * - Setup at SS at 800 ps
     - at least +18 ps at sign-off, the room that the ECO stage and the threshold-voltage swap need
   * - SLVT cells
     - at most 35% of cells
   * - Workload standard-cell power
     - at most 27.7 mW at 1.25 GHz and 24.9 mW at 1.125 GHz at TT
   * - Standard-cell area
     - at most 8,300 um2, 64% of the fixed core at the floorplan
   * - Routed cells
     - at most 50,000 with the 416 spare cells
   * - Hold cells
     - at most 2,500, of which at most 400 before scan inputs
   * - ECO stage
     - at most 50 changed cells
   * - Power saved with FWD_OFF at 1
     - at least 0.40 mW at each clock
   * - Static drop
     - at most 1.8% per rail at 1.25 GHz with 3.34 mW a memory, 3% at 1.125 GHz with 3 mW

Port budgets count from the mean clock arrival at the registers, because the accelerator balances its clock tree at the engines, so the port registers must sit near that mean.

Cost of the release 3.0 schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 changes five modules: ``m2l_sequencer`` (pass table by rank, packed U positions, two pairs ahead), ``m2l_scale_unit`` (holding buffer, A and B sums, operands of each lane), ``m2l_mac_array`` (an operand register for each lane, the B taps), ``m2l_control_port`` (FORMAT) and the top ``bilby_m2l``, which joins them. Every other module is the one of release 2.0, which ``make seq-equiv`` checks against commit 305a107. The packed U passes add no accumulator. The eighth and sixteenth passes add 12 operand registers and their multiplexers to each group, and the B tap set with its sum. The look-ahead adds the 1,024 flops of the holding buffer.

The RTL was synthesized against the 800 ps constraints before the bench of the release was finished (run r21). The figures are the synthesis tool's, before placement and repair:

.. list-table:: Synthesis of release 2.0 and release 3.0
   :header-rows: 1

   * - Unit
     - Release 2.0 cells
     - Release 3.0 cells
     - Release 2.0 area (um2)
     - Release 3.0 area (um2)
   * - MAC array (four lane groups)
     - 19,271
     - 19,627
     - 2,618.4
     - 2,686.5
   * - One lane group (a quarter of the array)
     - 4,818
     - 4,907
     - 654.6
     - 671.6
   * - Scale unit
     - 8,737
     - 12,840
     - 1,554.5
     - 2,164.5
   * - Sequencer
     - 479
     - 713
     - 80.0
     - 109.7
   * - Whole block, standard cells (cells with the ten macros)
     - 36,615
     - 41,276
     - 5,796.8
     - 6,502.0

At placement for 800 ps the accumulation loop, whose lane logic is unchanged, kept positive slack: its worst end was +18.4 ps, against +28.0 ps for release 2.0's placement timed the same way (run r21). The first whole sign-off (run r22) then missed three budgets: 27.69 mW of workload power at 889 ps, 50,567 routed cells and 2,271 hold cells, most of them on the direct copies into the holding and operand buffers, each of which had one clock gate for 1,024 flops. Members 1 to 3 of each group now load their own operands only in the eighth and sixteenth passes, the A and B taps reach their adders only in the cycles that take from the drain, and both buffers are gated by four entries. With that the released layout has 49,234 routed cells, 8,260.9 um2 of standard cells, 960 hold cells, and 26.11 mW and 29.00 mW of workload power at 889 ps and 800 ps (run r23); its synthesis has 42,172 cells.

Power of release 3.1
~~~~~~~~~~~~~~~~~~~~

Release 3.1 keeps the function, intervals, ports, pins, outline and macro places of release 3.0 and brings its workload power back to release 2.0's. The workload targets are release 2.0's figures (27.49 and 24.75 mW, run r19) plus the 0.19 and 0.16 mW by which release 3.0's idle figure rose, because that part is leakage and ungated clock of the added cells: 27.7 mW at 1.25 GHz and 24.9 mW at 1.125 GHz. The idle targets are release 3.0's figures plus 0.05 mW, room for about 18 clock gates: 2.71 and 2.46 mW.

Release 3.0 and release 2.0 were measured by unit and group from the same stage and the same workload activity (run r25). Of the 1.52 mW between them at 1.25 GHz, 0.71 mW is in the MAC array (the operand registers of members 1 to 3, which load the group's operand in every cycle), 0.48 mW in the scale unit, 0.22 mW in the factor loader's write data and 0.12 mW in the clock tree above the gates. The same report showed a source that both releases share: the loader's 256-bit write data reach all eight banks in every beat, although a beat writes one bank, and their buffer tree took 3.46 mW.

Four changes went in:

- The top holds the write data of each buffer's four banks at zero while the centre beat is for the other buffer (512 AND gates). The tree of the buffer that is not written no longer toggles.
- The scale unit holds the wq buffer's read index at 0 in U passes and the s buffer's in V passes, so the multiplexers whose value the operand register does not take rest.
- Before routing, every SLVT cell whose paths keep 20 ps of setup slack as LVT goes back to LVT (``flow/common.tcl``, ``recover_threshold_voltage``). Setup repair at the clock tree stage left a quarter of the cells in SLVT, which draw up to 0.3 uW more each at 1.25 GHz than their LVT twins; a layout had 7,558 of them in the MAC array alone.
- The memory clock buffers are BUFx8 in place of BUFx16f. Each drives one 25 fF clock pin from beside it.

The members' own operand registers were tried with a clock gate and a selection after them (run r25, trials B and D). The selection drives the lanes' multiplier inputs, which the registers drove before, and it saved 0.32 mW net in the array while setup repair or hold padding added 1,300 to 2,200 cells, so it was dropped. Gating the write data by pairs of banks (trial E) added about 1,500 cells for no net saving.

Every module that the release does not change equals release 3.0 in text, and the changed scale unit and sequencer are proved equal to release 3.0 at their ports by ``make seq-equiv`` (commit 53e01c1), with the clock gates' test enable held low. The top is named as changed: in every cycle in which the centre beat's tag is not ``t``, the ``wd_in`` pins of buffer ``t``'s banks read zero where release 3.0 gave them the centre beat. No reader sees the difference, because a bank takes ``wd_in`` only with ``we_in`` high, and ``we_in`` of buffer ``t`` is high only in a cycle whose centre beat carries tag ``t``. The sequencer's change is an assertion of pass rule 4 and adds no logic.

On the layout of run r26 the standard cells draw 26.39 mW on the workload at 1.25 GHz and 23.76 mW at 1.125 GHz, 2.65 and 2.40 mW with no traffic, and FWD_OFF saves 0.63 and 0.56 mW. The layout has 48,298 routed cells, 8,177.0 um2 of standard cells, 784 hold cells (110 before scan inputs), 26 cells changed by the ECO stage and 4.3% SLVT cells. Setup at SS is +23.2 ps at 800 ps and +77.1 ps at 889 ps, and hold at FF +6.1 ps. Its synthesis has 42,280 cells.

Leakage of release 3.2
~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 keeps the RTL, function, intervals, ports, pins, outline and macro places of release 3.1, and measures the power at SS (0.63 V, 100 C), TT and FF. Leakage rises steeply with temperature in the kit's libraries, so a package budget that counts idle engines must take the hot corner into account. The memories have typical views only, so their power, 1.289 mW of it leakage, stays the TT estimate at every corner.

On the layout of release 3.1 (run r26), with the workload and idle activity of ``make idle-power``, the standard cells draw the power below (run r28). Leakage is given on the workload's activity and, in parentheses, on the idle activity, which leaves more cells in their leakier input states.

.. list-table:: Standard-cell power of release 3.1 by corner, mW (run r28)
   :header-rows: 1

   * - Corner
     - Workload, 1.25 GHz
     - Idle, 1.25 GHz
     - Workload, 1.125 GHz
     - Idle, 1.125 GHz
     - Leakage
   * - SS
     - 22.62
     - 3.00 (13.3%)
     - 20.44
     - 2.80 (13.7%)
     - 0.754 (0.932)
   * - TT
     - 26.39
     - 2.65 (10.1%)
     - 23.76
     - 2.40 (10.1%)
     - 0.085 (0.110)
   * - FF
     - 34.50
     - 3.42 (9.9%)
     - 31.05
     - 3.09 (9.9%)
     - 0.048 (0.063)

At SS the standard cells' leakage is a quarter of the idle figure, far above the 5% under which no recovery would be worth its risk. LVT cells carry 83% of it and SLVT cells the rest. By class, the flops take 41%, the logic 42%, the clock tree and its gates 7%, the hold, repair and port buffers 7%, the scan enable tree 4% and the spares under 1%. An RVT cell leaks about a seventh of its LVT twin at SS, so the flops and the logic off the critical paths are where the leakage can be recovered.

Before routing, after the SLVT cells have gone back to LVT, every LVT cell whose paths keep ``rvt_recovery_margin`` of setup slack on the global routes goes to its RVT twin, in order of slack, and a swap that takes a path through the cell below the margin is undone (``flow/common.tcl``, ``recover_threshold_voltage``). The clock tree, the clock gates, the memory clock buffers, the spares and the scan enable tree keep their cells, because their delays are designed and a metal-only change expects the spares as they are. Hold repair runs after the swap.

The margin follows from how far the sign-off extraction moves an end against the route stage's estimate. ``make timing-ends`` timed the route stage's database of releases 3.0 and 3.1 on its global routes (``ENDS_SPEF=global``) and the final database on the sign-off's SS extraction, end by end, at 800 ps:

.. list-table:: Sign-off slack less route-stage estimate, setup ends within 150 ps (run r28)
   :header-rows: 1

   * - Layout
     - Ends
     - Worst
     - 1st percentile
     - Median
     - Worst of the ends under 40 ps
   * - Release 3.0 (run r23)
     - 1,922
     - -17.7 ps
     - -9.9 ps
     - +10.2 ps
     - +6.0 ps
   * - Release 3.1 (run r26)
     - 2,684
     - -29.8 ps
     - -15.3 ps
     - +11.6 ps
     - +1.9 ps

The ends that lose most are port paths with slack to spare: the west factor inputs into the slices of release 3.1 and ``chg_ready`` in release 3.0. A swap can take any end down to the margin, so the margin is the setup that sign-off must keep at 800 ps, 18 ps, plus the worst loss seen, 29.8 ps: 48 ps. No end that the swap slows then lands under 18 ps, and the swap gives the ECO stage no setup work.

The ends that the swap leaves alone are those that routing repairs to its own margin of 10 ps, and the extraction moves them by +10 to +16 ps. Release 3.1 kept +23.2 ps that way, but in the first layout of release 3.2 the accumulation loop kept only +17.5 ps, on a path with no RVT cell (run r28, trial 1). The ECO stage therefore repairs setup at 800 ps to 19 ps, 1 ps past the floor as it does for hold, which took one end and one resized cell.

On the layout of run r29, 30,549 cells are RVT, among them 9,494 of the 11,350 flops, and the standard cells leak 0.401 mW at SS on the workload and 0.544 mW idle, 53% and 58% of release 3.1's. The idle share is at most 12.4% at SS and 10.2% at TT and FF. At TT the standard cells draw 25.76 and 23.19 mW on the workload and 2.62 and 2.36 mW idle, at 1.25 and 1.125 GHz. Setup at SS is +19.9 ps at 800 ps and +70.3 ps at 889 ps, and hold at FF +6.5 ps. The layout has 48,171 routed cells, 8,169.8 um2 of standard cells, 657 hold cells (81 before scan inputs) and 7 cells changed by the ECO stage. What the cells still leak at SS is mostly SLVT logic on the critical paths (0.104 mW), LVT logic within 48 ps of them (0.082 mW), and the clock network and scan enable tree that keep their cells (0.077 mW).
