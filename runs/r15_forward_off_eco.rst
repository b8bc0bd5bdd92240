r15: the forward-off control as a metal-only change on the spares
=================================================================

Commit 2c9a8ca applied ``eco/release_1_2.patch`` to a copy of the sources, synthesized the patched RTL (35,545 cells) and ran the ECO stage of release 1.2 (``make THREADS=8 eco1-gds``, 6 minutes) on the routed database of release 1.1. That database had been rebuilt from every stage just before with ``make THREADS=8 signoff`` at commit bb78214, which gave SIGNOFF PASS with 29 checks and the figures of run r13. ``make THREADS=8 signoff-eco1`` then ran the whole sign-off of level ``bilby_m2l_eco1`` and its ten own checks.

The ECO script compares the routed netlist with the resynthesized one point by point and finds seven changed points: the new register ``u_control_port.fwd_off``, the next state of ``hold_rdata[0]`` and of ``east_valid``, and the enables of the four east slice gates. Every other point is equal, 7,904 of them proved on every value of their cone and 4,786 on 2,048 random values. It maps the changed logic onto 14 spares, using existing nets wherever one has the function that it needs (the decoded address ``hold_address[11:4] = 0``, the inverted write data bit, the inverted read value of bit 0, ``access`` from the read gate's enable and ``centre_valid`` inverted), and checks the edited netlist against the synthesized one before it writes the layout.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_control_east_dffhqnx1_0``
     - FWD_OFF, its QN gives NOT FWD_OFF
   * - ``spare_control_east_nand2x1_0``, ``nor2x1_0``, ``nand2x1_1``
     - address 0x005 decoded from existing terms
   * - ``spare_control_west_nor2x1_2``, ``spare_control_east_nand2x1_2``, ``invx1_2``
     - write strobe of CONTROL
   * - ``spare_control_east_nor2x1_1``, ``nor2x1_2``, ``aoi21x1_1``
     - next state of FWD_OFF with its synchronous reset
   * - ``spare_control_east_oai21x1_0``
     - read value of bit 0
   * - ``spare_control_east_oai21x1_1``
     - forward hold, FWD_OFF and not ``scan_mode``, or reset
   * - ``spare_band_edge_east_oai21x1_1``, ``nor2x1_2``
     - enable of the four east slice gates and next state of ``east_valid``, beside the east stage

The forward hold runs about 150 um from the control area to the east band cluster without a buffer, and its paths keep at least 344 ps of setup slack at SS.

.. code-block:: text

   Wires against build/final/bilby_m2l.def
     nets rerouted 44: 37 of the change, 7 others
     nets removed 0, nets added 14
     segments and vias by layer   removed  added
       M1                              67     77
       M2                             224    325
       M3                             190    296
       M4                             164    218
       M5                             151    203
       M6                              93    137
       M7                              21     33
   Router markers 0, antenna report 0 bytes

     worst slack (ps)     release 1.1 release 1.2
     setup slow                 40.0       40.0
     hold fast                   6.1        6.1

The 37 nets of the change are the 14 new nets, the 14 spare tie nets and existing nets that gained or lost a pin. The router also rerouted 7 neighbours, among them one leaf net of the core_clk tree (``clknet_leaf_83_core_clk``) and one of the scan enable tree. The clock tree's cells, places and sinks are unchanged, which the frozen check confirms. Only M1 to M7 and their vias changed, as signal routing uses nothing above M7. No cell was added, removed, moved or resized.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        15 of 15 items passed
   FAIL  record
   SIGNOFF FAIL bilby_m2l_eco1 (not signed off): 29 passed; failed: record

The record failed because ``runs/signoff.csv`` held no figures of the new level yet. They were written by a run with ``--record`` of the same build (see the record of the release run, r16). The register kept its spare name, and the equivalence and RTL checks matched it with ``u_control_port.fwd_off`` without any setting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rebuilt)
     - Release 1.2
     - Limit
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 0
   * - Nets rerouted
     -
     - 44
     - 200
   * - Spares in use
     - 0
     - 14
     - 40
   * - Workload cell power, FWD_OFF at 0
     - 24.282 mW
     - 24.283 mW
     - 24.59 mW
   * - Workload cell power, FWD_OFF at 1
     -
     - 23.677 mW, 0.606 mW less
     - 0.40 mW less at least
   * - Idle share
     - 10.22%
     - 10.22%
     - 15%
   * - Insertion delay, skew at SS
     - 244.6, 36.3 ps
     - 248.2, 39.0 ps
     - 350, 80 ps
   * - Views against extraction, worst
     - 1.91 ps
     - 2.18 ps
     - 10 ps
   * - Abutted pair, setup and hold at worst
     - +431.0, +62.3 ps
     - +427.3, +63.1 ps
     - 0 ps

The clock figures of release 1.2 come from the OpenROAD extraction that the ECO stage writes, and those of release 1.1 from the final stage's extraction, so part of their 3.6 ps difference is the extractor's. The saving of 0.61 mW is more than the plan's estimate of 0.51 mW for the east stage and the output drivers. The scan shift of all 16 chains, the gated share (97.72%), the SLVT share, utilization, the cell census and the four-state reset check, which now reads CONTROL as 0 after reset, passed as in release 1.1.

``make eco1-equiv``, the project's own equivalence check of the ECO's netlist against the patched RTL, ended inconclusive (exit 2) with the message that no relation between the registers was found without a named reset. It named suspects in the scale memory's read logic, which the change does not touch, and the same check passes on release 1.1's routed netlist against its RTL in 10 seconds. With the reset named in a job written by hand it ran out of its budget after 38 minutes. It stays out of the own checks, and the sign-off's equiv check (9,817 registers proved) and rtl check pass.

Not checked: the spare flop is not scanned, so the logic of CONTROL is outside the scan patterns, and no own check simulates a scan capture through it.
