BILBY-M2L specification
=======================

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics. One engine turns the 64 Chebyshev-node equivalent charges of a source cell into the 64 local-expansion contributions of a target cell, for one interaction offset at a time. The accelerator places 64 engines in eight rows of eight. The engines of a row share one factor stream, which enters each engine on its west edge and leaves on its east edge into the next engine.

The engine is hardened once as an ASAP7 macro for 1.125 GHz (889 ps) at the SS corner. This document is the plan of the block: what it computes, its schedule, memories, floorplan and clocking. The ports, registers and the behaviour that you can observe at them are in the interface specification (``doc/interface.rst``).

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

The MAC array has ``LANES`` lanes, 16 in this build. Eight is the only other value, and elaboration stops on any other one, because the bank word format needs a bank to serve a whole number of lanes. Each lane has one 16 x 16 multiplier, pipelined ahead of a 40-bit accumulator that adds one product every cycle, and a drain register. The accumulate loop itself is one cycle.

In the V stage each lane owns one ``k`` and the weighted charges ``wq[j]`` are broadcast to all lanes, one ``j`` a cycle. A V pass lasts 64 cycles, and ``ceil(r / LANES)`` passes cover the rank. In the U stage each lane owns one ``i`` and ``s[k]`` is broadcast, one ``k`` a cycle. There are ``64 / LANES`` U passes, each of ``PH * ceil(r / PH)`` cycles, where ``PH = 64 / LANES`` is the number of cycles that one bank word serves. Cycles of a U pass with ``k`` at or above the rank add nothing. At the end of each pass the accumulators are copied into the drain registers and start the next pass in the next cycle.

Pairs run in order: V(p), U(p), V(p+1), U(p+1). The scale unit, which owns the one scale multiplier, narrows and scales ``t`` as each V pass drains, and weights the charges of pair p+1 while U(p) runs. The operands ``wq`` and ``s`` leave the scale unit through one register stage in each group of lanes, because one 16-bit bus can't reach all multipliers across the die in one cycle.

.. list-table:: Cycles per pair at rank 32
   :header-rows: 1

   * - LANES
     - V passes
     - U passes
     - Cycles per pair
   * - 16
     - 2 x 64
     - 4 x 32
     - 256
   * - 8
     - 4 x 64
     - 8 x 32
     - 512

The steady-state pair interval at rank 32 is exactly 4,096 / LANES cycles, which is the requirement of 8 cycles per unit of rank with 16 lanes. It holds when each offset carries at least two pairs, the charges of the next pair are queued and ``res_ready`` is high.

At other ranks a pair needs at least ``64 * ceil(r / LANES) + (64 / LANES) * PH * ceil(r / PH)`` MAC cycles, which with 16 lanes is ``64 * ceil(r / 16) + 16 * ceil(r / 4)``. Only ranks 16 and 32 fill every lane in every V pass. Below rank 32 the scale unit can also add cycles between V and U, because at rank 16 or less the first U pass needs ``s[0]`` from the only V pass. The result port takes one beat a cycle and a pair has 32 beats, and the single scale multiplier needs ``64 + r`` operations a pair, so ranks below about 10 are held by those instead. Each such pass waits at its start and never inside it. The table gives the MAC cycles with 16 lanes and the bound that the design meets, as the steady-state interval between pairs of one offset with ``res_ready`` high.

.. list-table:: Pair interval with 16 lanes (known limitation below rank 32)
   :header-rows: 1

   * - Rank
     - MAC cycles
     - Interval at most
   * - 1 to 4
     - 80
     - 200
   * - 5 to 8
     - 96
     - 200
   * - 9 to 12
     - 112
     - 200
   * - 13 to 16
     - 128
     - 200
   * - 17 to 20
     - 208
     - 260
   * - 21 to 24
     - 224
     - 270
   * - 25 to 28
     - 240
     - 280
   * - 29 to 32
     - 256
     - 256 at rank 32, 290 at ranks 29 to 31

Pass rules
----------

These rules keep the lanes from stalling inside a pass.

1. A pair starts with its weighting only when its descriptor is at the head of the queue, its charges have all arrived and its factor buffer is ready for it (see the buffer rules in the interface specification).
2. A V pass starts only when the weighted charges of its pair are complete, and the drain registers will have been read before the pass ends.
3. A U pass starts only when ``s[k]`` will be ready by cycle ``k`` of the pass, and the result FIFO has room for every beat of the pass plus every beat still waiting in the drain registers. The drain registers are then empty when the pass ends. This carries ``res_ready`` back to pass boundaries, and holds the short U passes of ranks 1 to 7, which end before their drain has left.
4. The buffer of a pair whose descriptor carries the last-use bit is freed when the last bank word of its last U pass has been read.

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

The factor banks are sliced by lane. Bank ``b`` of a buffer serves lanes ``LB * b`` to ``LB * b + LB - 1``, with ``LB = LANES / 4`` lanes per bank. One 256-bit word holds 16 factors, for ``LB`` lanes over ``PH`` consecutive cycles. Factor slot ``f`` of a word occupies bits ``16 f + 15 .. 16 f``, and slot ``f = LB * c + m`` holds the factor of lane ``LB * b + m`` in cycle ``c`` of the word (``c`` = 0..PH-1). All four banks of the active buffer are read together once every ``PH`` cycles, and each lane picks its factor from ``rd_out`` through a ``PH``-to-1 multiplexer.

.. list-table:: Bank words of bank b (a = word address)
   :header-rows: 1

   * - Words
     - Stage
     - Slot f = LB * c + m holds
   * - 0 to 31
     - V
     - ``Vt[k][j]`` with ``v = a / (64 / PH)``, ``k = LANES * v + LB * b + m``, ``j = PH * (a mod (64 / PH)) + c``
   * - 32 to 63
     - U
     - ``Ut[k][i]`` with ``u = (a - 32) / (32 / PH)``, ``i = LANES * u + LB * b + m``, ``k = PH * ((a - 32) mod (32 / PH)) + c``

With 16 lanes, ``LB`` is 4 and ``PH`` is 4: a V pass reads 16 words and a U pass 8. With 8 lanes, ``LB`` is 2 and ``PH`` is 8: a V pass reads 8 words and a U pass 4. Factors for rows ``k`` at or above the rank are never used, and the stream may carry any value there.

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

Every valid beat leaves on ``fac_out`` exactly three cycles after it arrived, through three register stages at the west edge, in the centre column and at the east edge. Only buffers sit between these registers, and nothing in the engine stops or delays this path except the core reset. The latency is the same in every engine.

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
     - one 16 x 16 multiplier, shifter, rounding and saturation, ``wq`` buffer (64 x 16) and ``s`` buffer (32 x 16)
   * - MAC array
     - m2l_mac_array, m2l_mac_lane
     - LANES lanes with operand registers, multiplier, accumulator and drain register
   * - Sequencer
     - m2l_sequencer
     - pair and pass schedule, bank and scale-macro read addresses, buffer use
   * - Output formatter
     - m2l_output_formatter
     - 40-to-32-bit narrowing, two results a beat, 16-beat result FIFO, ``res_free`` credits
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
     - 889 ps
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

core_clk enters at the middle of the south edge and rises to a root buffer in the centre column. From there the tree feeds the two bank-pair columns on each side and the centre column. Clock gates sit at the leaves, beside the registers that they gate, so that no gate adds delay high in the tree. The ten macro clock pins are sinks of the register tree, about 40 ps ahead of the registers, which gives the macros' 50 ps input hold with few delay cells. The targets at SS are 350 ps of insertion delay and 80 ps of skew. At least 85% of flops sit behind a clock gate: every data register of the lanes, the forward path, the buffers and the register file is gated by its own enable.

Floorplan
---------

The core is a 2:1 rectangle, long east-west, at 53% utilization counting standard cells and macros over the core. The plan starts from about 268 x 134 um, for 13,160 um2 of macros and about 6,000 um2 of cells, and the outline follows the synthesized cell area. From west to east:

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

Each pair of banks faces a shared logic column with its pin edge, and the south banks are mirrored in y so that their read data lies next to the middle band. Banks sit flush with the north and south core edges, so that no short rows are left beside them. Signals route on M1 to M7 and may cross the macros on M5 to M7. ``fac_in`` and ``fac_out`` pins lie on M4 and M6 at identical offsets, so that abutted engines connect straight across. North and south pins use M5 and M7. The grid has M1 and M2 rails, M5 and M6 straps to the macros' M4 supply pins, and M8 and M9 meshes, whose M9 straps are the block's supply pins. The static drop must stay within 3% per rail, with 3 mW for each active macro.

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1

   * - Budget
     - Figure
   * - Period
     - 889 ps at SS, 0.63 V, 100 C, with 27 ps setup uncertainty and 5% OCV
   * - West input to first register
     - 45% of 889 ps less 27 ps, about 373 ps
   * - Last register to east output
     - about 373 ps from the mean clock arrival at the registers
   * - North ports
     - 50% of 889 ps less 27 ps, about 417 ps
   * - South ports
     - 55% of 889 ps less 27 ps, about 462 ps
   * - Control port
     - 60% of 4 ns less 120 ps, about 2,280 ps
   * - SRAM read
     - about 218 ps typical, derated 10% for a typical-only view
   * - Cells
     - about 50,000 at 16 lanes
   * - Idle standard-cell power
     - at most 15% of the sustained workload's
   * - SLVT cells
     - at most 35% of cells

Port budgets count from the mean clock arrival at the registers, because the accelerator balances its clock tree at the engines, so the port registers must sit near that mean.
