BILBY-M2L interface specification
=================================

This document gives everything that you can observe at the ports and registers of BILBY-M2L: the ports, the formats of the factor stream, the charge vectors and the results, the register map, the buffer rules, the errors and the resets. The arithmetic and the schedule are in the block plan (``doc/plan.rst``). All figures are for the build with 16 lanes unless a row says otherwise.

Ports
-----

Every output comes from a register through buffers only. A transfer on a valid/ready port happens at a rising edge of core_clk at which both valid and ready are high. Ready outputs come straight from a register.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Meaning
   * - fac_in_valid
     - 1
     - in
     - west
     - core_clk
     - a factor beat is present
   * - fac_in_beat
     - 9
     - in
     - west
     - core_clk
     - beat index 0 to 262
   * - fac_in_tag
     - 1
     - in
     - west
     - core_clk
     - factor buffer that the beat is for
   * - fac_in_data
     - 256
     - in
     - west
     - core_clk
     - beat contents
   * - fac_out_valid, fac_out_beat, fac_out_tag, fac_out_data
     - 1, 9, 1, 256
     - out
     - east
     - core_clk
     - the same beat, exactly three cycles later
   * - chg_valid
     - 1
     - in
     - north
     - core_clk
     - a charge beat is offered
   * - chg_first
     - 1
     - in
     - north
     - core_clk
     - first beat of a vector or a release
   * - chg_data
     - 64
     - in
     - north
     - core_clk
     - four charges
   * - chg_desc
     - 19
     - in
     - north
     - core_clk
     - pair descriptor, read with the first beat
   * - chg_ready
     - 1
     - out
     - north
     - core_clk
     - the queue accepts a beat
   * - res_valid
     - 1
     - out
     - south
     - core_clk
     - a result beat is offered
   * - res_data
     - 64
     - out
     - south
     - core_clk
     - two results
   * - res_tid
     - 16
     - out
     - south
     - core_clk
     - target ID of the pair
   * - res_last
     - 1
     - out
     - south
     - core_clk
     - last beat of the pair
   * - res_ready
     - 1
     - in
     - south
     - core_clk
     - the receiver takes the beat
   * - res_free
     - 2
     - out
     - south
     - core_clk
     - one-cycle credit pulse for buffer 0 or 1
   * - ctl_req
     - 1
     - in
     - south
     - cfg_clk
     - register request level
   * - ctl_we
     - 1
     - in
     - south
     - cfg_clk
     - the request is a write
   * - ctl_addr
     - 12
     - in
     - south
     - cfg_clk
     - register word address
   * - ctl_wdata
     - 32
     - in
     - south
     - cfg_clk
     - write data
   * - ctl_ack
     - 1
     - out
     - south
     - cfg_clk
     - acknowledge level
   * - ctl_rdata
     - 32
     - out
     - south
     - cfg_clk
     - read data, valid while ``ctl_ack`` is high
   * - core_clk, cfg_clk
     - 1, 1
     - in
     - south
     -
     - clocks, core_clk at the middle of the edge
   * - core_rst_n, cfg_rst_n
     - 1, 1
     - in
     - south
     - asynchronous
     - active-low resets of each domain
   * - scan_en, scan_mode
     - 1, 1
     - in
     - south
     -
     - 0 in func, 1 in shift
   * - scan_in, scan_out
     - 16, 16
     - in, out
     - south
     - core_clk (chain 15: cfg_clk)
     - scan chains

Factor stream
-------------

The factor stream has no backpressure. A beat is present in every core_clk cycle in which ``fac_in_valid`` is high. It leaves on the ``fac_out`` ports exactly three cycles later, with the same valid, beat, tag and data, whatever the engine does with it, unless forwarding is turned off (see Forward-off control below). While ``fac_out_valid`` is low, the other ``fac_out`` ports hold an unspecified value. Beats that arrive while ``core_rst_n`` is low, or at the first three rising edges of core_clk after it rises, may be neither forwarded nor loaded, and set no error bit. Send the first beat at the fourth edge or later.

The forward path has three register stages, west, centre and east. A beat that is on ``fac_in`` in cycle ``t`` is in the west stage in cycle ``t + 1``, in the centre stage in cycle ``t + 2`` and in the east stage, which drives ``fac_out``, in cycle ``t + 3``. The engine loads its buffers from the west and centre stages.

Forward-off control
~~~~~~~~~~~~~~~~~~~

The east-most engine of a row forwards every beat to no neighbour. Setting CONTROL.FWD_OFF (added in release 1.2) stops its east stage, to save the power of that stage and of the ``fac_out`` drivers. While FWD_OFF is 1, the east stage takes no beat: ``fac_out_valid`` is low, and ``fac_out_beat``, ``fac_out_tag`` and ``fac_out_data`` hold the last beat that left. The west and centre stages run as before, so loading, errors, counters, pairs and results are the same as with FWD_OFF at 0. With FWD_OFF at 0 the forward path is that of release 1.1. While ``scan_mode`` is 1, FWD_OFF has no effect, so test patterns see the forward path of release 1.1.

The east stage decides on each beat in the cycle in which the beat is in the centre stage, by the value of FWD_OFF in that cycle. A write to CONTROL that is carried out in core_clk cycle ``k`` changes FWD_OFF from cycle ``k + 1``. So, for a write carried out in cycle ``k``:

- Beats that arrived on ``fac_in`` up to cycle ``k - 2`` follow the old value. A beat that is in the east stage in cycle ``k + 1`` still leaves then.
- Beats that arrived from cycle ``k - 1`` on follow the new value.
- When FWD_OFF is set, the last beat leaves in cycle ``k + 1`` at the latest, and ``fac_out_valid`` is low from cycle ``k + 2``. When it is cleared, the first beat that leaves again is the one that arrived in cycle ``k - 1`` or later, in cycle ``k + 2`` at the earliest.
- A write of the value that FWD_OFF already holds changes nothing.

Cycle ``k`` lies after ``ctl_req`` rises and before ``ctl_ack`` rises. Every beat that arrives before ``ctl_req`` rises therefore follows the old value, every beat that arrives after ``ctl_ack`` rises follows the new one, and in between the beats switch from the old to the new value once, in order of arrival.

The east neighbour of an engine sees the stream stop or start between two beats. If FWD_OFF is set in the middle of a load, the neighbour receives a load cut before its header. If it is cleared in the middle of a load, the neighbour receives the rest of the load, which its header closes as a short load (buffer rule 4, ERROR.SHORT0 or SHORT1).

FWD_OFF is for the east-most engine of a row only. On any other engine it cuts the stream to every engine east of it. A load cut before its header leaves those engines' buffer FILLING for ever, and no error bit is set. Their descriptors for that buffer wait at the head of the queue (buffer rule 5), no ``res_free`` pulse comes for it, and the row hangs until it is reset. In each of those engines TABLE0 or TABLE1 shows the buffer in state 1 (FILLING) with a beat count below 263 that no longer changes, STATUS shows the same state and a nonzero descriptor count with bit 4 low once the pairs ahead have finished, and ERROR stays as it was. A row reset, the core reset of every engine in the row, ends the hang and clears FWD_OFF.

.. list-table:: Beat format
   :header-rows: 1

   * - Beat
     - Contents of fac_in_data
   * - 0 to 255
     - a bank word: bank ``beat[7:6]``, word address ``beat[5:0]``, as given under Bank words below
   * - 256
     - ``sigma[0..15]``, value ``n`` in bits ``16 n + 15 .. 16 n``
   * - 257
     - ``sigma[16..31]``, likewise
   * - 258 to 261
     - node weights ``w[16 (beat - 258) + n]``, value ``n`` in bits ``16 n + 15 .. 16 n``
   * - 262
     - header: offset code in bits 15..0, rank minus 1 in bits 20..16, ``v_shift`` in bits 28..24, ``s_shift`` in bits 36..32, ``o_shift`` in bits 44..40; other bits are ignored
   * - 263 to 511
     - invalid: dropped, and ERROR.INDEX is set

A load is normally all 263 beats of one buffer, in any order with the header last, and with at least 16 cycles between two scale beats (256 to 261) of either buffer. The header needs no spacing.

Bank words
~~~~~~~~~~

Bank ``g`` of a buffer feeds lane group ``g``, lanes ``4 g`` to ``4 g + 3``. A bank word holds 16 factors, for the four lanes of the group over four consecutive cycles. Factor slot ``f`` occupies bits ``16 f + 15 .. 16 f``, and slot ``f = 4 c + m`` holds the factor of lane ``4 g + m`` in cycle ``c`` of the word. This is the word format of release 3.0, which the FORMAT register reports as 1. Its layout depends on the offset's rank ``r``, which the header of the same load carries, so a row scheduler builds the bank words of an offset from its rank. A row must be loaded in the format of its engines: engines of releases 2.x, which read FORMAT as 0, and engines of release 3.0 cannot share a row.

Words 0 to ``r - 1`` hold the V-transpose factor, in the order of the V passes of the offset's rank (see the table of V passes of a pair in the block plan). A pass whose first rank is ``k0`` and which covers ``R`` ranks (16 for a full pass, 8 for a half pass, 4 for a quarter pass, 2 for an eighth pass and 1 for a sixteenth pass) takes words ``k0`` to ``k0 + R - 1``. Word ``a`` of that range is read in cycles ``t = 4 (a - k0) + c`` of the pass, and slot ``4 c + m`` of bank ``g`` holds ``Vt[k][j]``:

.. list-table:: V words of bank g, pass with first rank k0, t = 4 (a - k0) + c
   :header-rows: 1

   * - Shape
     - k
     - j
   * - full
     - ``k0 + 4 g + m``
     - ``t``
   * - half
     - ``k0 + 4 (g mod 2) + m``
     - ``32 floor(g / 2) + t``
   * - quarter
     - ``k0 + m``
     - ``16 g + t``
   * - eighth
     - ``k0`` for ``m`` = 0 and 3, ``k0 + 1`` for ``m`` = 1 and 2
     - ``16 g + 8 floor(m / 2) + t``
   * - sixteenth
     - ``k0``
     - ``16 g + 4 m + t``

.. list-table:: V passes and their words
   :header-rows: 1

   * - Rank
     - Passes (words)
   * - 1, 2, 3
     - sixteenth (0); eighth (0 to 1); eighth (0 to 1), sixteenth (2)
   * - 4 to 7
     - quarter (0 to 3), then the passes of ``r - 4`` moved up by 4 words
   * - 8 to 11
     - quarter (0 to 3), quarter (4 to 7), then the passes of ``r - 8`` moved up by 8 words
   * - 12 to 15
     - half (0 to 7), quarter (8 to 11), then the passes of ``r - 12`` moved up by 12 words
   * - 16 to 19
     - half (0 to 7), quarter (8 to 11), quarter (12 to 15), then the passes of ``r - 16`` moved up by 16 words
   * - 20 to 23
     - full (0 to 15), quarter (16 to 19), then the passes of ``r - 20`` moved up by 20 words
   * - 24, 26, 27
     - full (0 to 15), half (16 to 23), then the passes of ``r - 24`` moved up by 24 words
   * - 25
     - full (0 to 15), quarter (16 to 19), quarter (20 to 23), sixteenth (24)
   * - 28 to 31
     - full (0 to 15), half (16 to 23), quarter (24 to 27), then the passes of ``r - 28`` moved up by 28 words
   * - 32
     - full (0 to 15), full (16 to 31)

Words 32 to ``32 + r - 1`` hold the U-transpose factor, for the four U passes packed back to back. Position ``s = u r + k`` (U pass ``u`` = 0..3, rank ``k`` = 0..r-1) is in word ``32 + floor(s / 4)``, cycle ``c = s mod 4``, and slot ``4 c + m`` of bank ``g`` holds ``Ut[k][i]`` with ``i = 16 u + 4 g + m``. At rank 32 this is the same layout as release 2.0's. Words ``r`` to 31 and ``32 + r`` to 63 are never used, and the stream may carry any value there.

Factor buffers
--------------

Each of the two factor buffers is in one of four states, which the offset table shows.

.. list-table:: Buffer states
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - FREE
     - empty, or freed after use; accepts the first beat of a load
   * - 1
     - FILLING
     - at least one beat of a load has been accepted and the header has not been applied
   * - 2
     - READY
     - loaded, and no pair has started on it yet
   * - 3
     - IN_USE
     - a pair has started on it, and it has not been freed

These rules give the outcome wherever beats, pairs and releases meet on a buffer.

1. A beat with index 0 to 262 for a FREE buffer, or for a FILLING buffer whose header has not arrived, is accepted. The first accepted beat moves a FREE buffer to FILLING and restarts its beat count, short flag, offset code, rank and shifts at 0. Every accepted beat adds one to the beat count, which stops at 511. This includes a beat that rule 3 then leaves unwritten.
2. A beat with index 0 to 262 for a READY or IN_USE buffer, or for a FILLING buffer after its header, is dropped, forwarded as usual, and sets ERROR.DROP0 or ERROR.DROP1 for its tag.
3. A scale beat (256 to 261) that is accepted while the staging register is still writing the previous scale beat, fewer than 16 cycles after it, is not written. It sets ERROR.SPACING and marks its buffer's load short. The write in progress completes.
4. The header closes the load, whether or not beats are missing. The load is short if the beat count including the header is not 263, or rule 3 marked it. A short load sets ERROR.SHORT0 or ERROR.SHORT1 and the short flag of its table entry, but it becomes READY and runs like any other, so that one bad load can't hang the row. The buffer becomes READY when the staging register has finished, at most 17 cycles after the header. Its pairs compute with whatever the banks and the scale memory hold.
5. A pair or release for buffer ``t`` starts only when buffer ``t`` is READY or IN_USE and has not been retired. A pair with the last-use bit, or a release, retires its buffer when it starts. The retirement ends when the buffer becomes READY again after its next load. A descriptor for a retired buffer waits at the head of the queue, and the descriptors behind it wait too, because pairs run in order.
6. A pair that starts on a READY buffer moves it to IN_USE.
7. A pair with the last-use bit frees its buffer once it has read its last bank word. A release frees its buffer once every earlier pair on it has read its last bank word, and produces no results. Freeing moves the buffer to FREE and gives one pulse on ``res_free[t]``. Pulses for both buffers may come in the same cycle.
8. A buffer that is never given a last-use pair or a release stays READY or IN_USE. Keeping each engine's credits right is the row scheduler's job.

Rule 5 keeps a pair that is meant for a buffer's next load from starting on the old load's factors: after a last-use pair of buffer 0, a later pair for buffer 0 waits for the next header of buffer 0.

Charge port
-----------

A charge vector is 16 beats. Beat ``n`` carries ``q[4n + m]`` in bits ``16 m + 15 .. 16 m`` of ``chg_data``, for m = 0..3. The first beat has ``chg_first`` high, and ``chg_desc`` is read with it.

.. list-table:: chg_desc fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15..0
     - target ID
     - returned on ``res_tid`` with every result beat of the pair
   * - 16
     - tag
     - factor buffer of the pair
   * - 17
     - last use
     - this pair is the last of its engine on this load of the buffer
   * - 18
     - release
     - release only: a single beat that frees the buffer and carries no charges

A release is one beat with ``chg_first`` and ``chg_desc[18]`` high, and its ``chg_data`` is ignored. Bit 17 is ignored in a release.

The queue holds eight descriptors, each with its charge vector. ``chg_ready`` is high when the queue can take a beat. It is low during core reset and for at least the first two cycles after the core reset ends. The queue accepts at least one beat every two cycles while it has room. Behind the registered ``chg_ready`` the port takes up to two beats more than the queue holds. They wait in its input stage until the queue has room, STATUS does not count them, and a framing error among them is set when they enter the queue.

Framing errors never hang the queue:

- A beat with ``chg_first`` low while no vector is open is dropped and sets ERROR.FRAME.
- A beat with ``chg_first`` high while a vector is open discards the open vector, sets ERROR.FRAME and starts a new vector or release. The discarded vector gives no results.

Result port
-----------

A pair gives 32 result beats, in order. Beat ``n`` carries ``out[2n]`` in ``res_data[31:0]`` and ``out[2n + 1]`` in ``res_data[63:32]``, with the pair's target ID on ``res_tid``, and ``res_last`` high on beat 31. Pairs leave in the order in which their descriptors arrived. Once ``res_valid`` is high, it and the beat stay unchanged until the beat is taken. ``res_free`` pulses do not wait for ``res_ready``.

Control port
------------

The control port is a four-phase request and acknowledge port on cfg_clk.

1. You set ``ctl_addr``, ``ctl_we`` and ``ctl_wdata``, then raise ``ctl_req``, and hold all four until ``ctl_ack`` rises.
2. The engine carries out the access in the core_clk domain and raises ``ctl_ack``. For a read, ``ctl_rdata`` is valid while ``ctl_ack`` is high.
3. You lower ``ctl_req``. The engine then lowers ``ctl_ack``, and a new request may start in the cycle after ``ctl_ack`` is seen low.

Apart from a core reset, each request is carried out exactly once, however long ``ctl_req`` stays high after ``ctl_ack`` has risen. With both clocks running at their func periods, ``ctl_ack`` rises within 12 cfg_clk cycles of ``ctl_req`` and falls within 12 cycles of ``ctl_req`` falling. Addresses are word addresses. A read of an unmapped address returns 0, and a write to one, or to a read-only register, changes nothing.

Register map
------------

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - read
     - 0x4D324C00 plus LANES in bits 7..0 (0x4D324C10 with 16 lanes)
   * - 0x001
     - STATUS
     - read
     - bits 1..0 state of buffer 0, bits 3..2 state of buffer 1, bit 4 a pair has left the queue and not all of its result beats have reached the result FIFO, bits 11..8 complete descriptors waiting to start (0 to 8), without an open vector or beats in the input stage, bit 12 result beats waiting
   * - 0x002
     - ERROR
     - read, write 1 to clear
     - bit 0 DROP0, bit 1 DROP1, bit 2 SHORT0, bit 3 SHORT1, bit 4 SPACING, bit 5 INDEX, bit 6 FRAME
   * - 0x003
     - SCRATCH
     - read and write
     - 32 bits for software, no effect on the engine
   * - 0x004
     - CLEAR
     - write
     - bit 0 clears PAIRS, bit 1 clears BEATS, bit 2 clears DROPS; reads 0
   * - 0x005
     - CONTROL
     - read and write
     - added in release 1.2: bit 0 FWD_OFF, 1 stops the east stage of the forward path (see Forward-off control); bits 31..1 read 0 and ignore writes
   * - 0x006
     - FORMAT
     - read
     - added in release 3.0: bits 3..0 give the bank word format that the engine reads, 1 for the format of release 3.0 (see Bank words); bits 31..4 read 0. Engines of earlier releases read 0 at this address.
   * - 0x008
     - PAIRS
     - read
     - pairs whose last result beat has been taken
   * - 0x009
     - BEATS
     - read
     - factor beats accepted and written (rule 1, less those of rule 3)
   * - 0x00A
     - DROPS
     - read
     - factor beats dropped under rules 2 and 3 and invalid beats
   * - 0x010, 0x011
     - TABLE0, TABLE1
     - read
     - offset table of buffer 0 or 1: bits 1..0 state, bit 2 short, bit 3 retired, bits 12..4 beat count, bits 31..16 offset code
   * - 0x012, 0x013
     - SHIFT0, SHIFT1
     - read
     - ``v_shift`` in bits 4..0, ``s_shift`` in bits 12..8, ``o_shift`` in bits 20..16 and rank minus 1 in bits 28..24, of buffer 0 or 1

Every register reads 0 after core reset, except ID and FORMAT. The counters are 32 bits and wrap. Offset code, rank, shifts and beat count keep the values of the last load until the first beat of the next load.

Where a control access and the engine meet on one register in the same core_clk cycle:

- ERROR: a write of 1 and a new error on the same bit leave the bit set.
- Counters: a clear and an event in the same cycle leave the counter at 0, and that event is not counted.
- CONTROL: the engine never changes it. A write carried out in cycle ``k`` decides on the beat that is in the centre stage in cycle ``k + 1`` and on every later one, while the beat in the centre stage in cycle ``k`` follows the old value. A read returns FWD_OFF as it stands in the cycle in which the access is carried out.
- The offset table is read-only to the control port. A read returns the entry as it stands in the core_clk cycle in which the access is carried out, so it shows the state before or after a loader update of that cycle, never a mix of the two.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released synchronously inside the engine. Hold ``core_rst_n`` low for at least 8 core_clk cycles, and ``cfg_rst_n`` low for at least 8 cfg_clk cycles. These lengths clear the two-stage reset synchronizers with margin, and every register of the domain is cleared by the first clock edge of the synchronized reset. The resets may be asserted together or apart, in any order and at any time, and a reset of one domain alone works as below. In shift mode the synchronizers pass the reset inputs straight through, so that the scan chains control them.

Core reset alone
~~~~~~~~~~~~~~~~

- From the moment ``core_rst_n`` falls, ``chg_ready`` is low, and ``res_valid``, ``res_free`` and ``fac_out_valid`` are low from the next rising edge of core_clk.
- The forward path, both factor buffers (to FREE), the staging register, the charge queue, the sequencer, the result FIFO, ERROR, SCRATCH, CONTROL and the counters are cleared, so beats are forwarded again after a core reset. Beats, charges and results in flight are lost.
- A control request is held until the core reset has ended and is then carried out on the cleared registers and acknowledged. A request whose access had been done before the reset is done again. An access whose handshake is still open when ``core_rst_n`` falls can be acknowledged during the reset, with read data from before it, and can be carried out once more after the reset, even if ``ctl_req`` has fallen meanwhile.
- Because the forward path and the buffer states are cleared, the core of an engine is reset only together with its row scheduler and the other engines of its row.
- ``chg_ready`` rises at the third or fourth rising edge of core_clk after ``core_rst_n`` rises. A beat offered in the first cycle after the reset ends waits for it.
- The factor stream is taken from the fourth rising edge of core_clk after ``core_rst_n`` rises.

Config reset alone
~~~~~~~~~~~~~~~~~~

- From the moment ``cfg_rst_n`` falls, ``ctl_ack`` is low. The cfg side forgets the request in progress.
- The register file (CONTROL included), the counters and all core logic are unchanged.
- A write in progress when ``cfg_rst_n`` falls is carried out at most once: it may or may not have taken effect. You repeat it after the reset.
- A request raised in the first cfg_clk cycle after the reset ends is carried out normally, once the acknowledge of any earlier request has fallen on the core side. The cfg side takes no request before the fifth rising edge of cfg_clk after ``cfg_rst_n`` rises, so ``ctl_ack`` rises no earlier than the eighth.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns. Each chain shifts one bit a cycle from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 are clocked by core_clk and chain 15 by cfg_clk. The scan description delivered with the netlist gives the order, length and inversions of each chain.
