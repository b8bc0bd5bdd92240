r02: first clock tree
=====================

The first clock tree was built on the stitched, placed design, with ``scan_en`` left free through every repair step after the tree. This run was stopped at the clock tree stage, because its repair did not converge.

What failed
-----------

- With ``scan_en`` free, the scan enable pins of every flop read -722 ps of setup in func, and setup repair spent itself on them.
- About 800 endpoints still failed by 69 to 90 ps. Their paths started at ``core_rst_n`` and ran through the reset bypass multiplexer of the core reset synchronizer. Synthesis built that multiplexer as OA222 with a consensus term that repeats both data inputs, and the timer cannot see that the term is redundant, so ``core_rst_n`` stayed timed in func although ``scan_mode`` is held at 0.
- Hold repair inserted 2,442 cells, 616 of them at memory inputs. The memory clock pins were reached 20 to 37 ps after the registers, because one BUFx4 took 44 ps at FF into each memory's 25 fF clock pin, and the memories' 50 ps input hold then needed delay cells at every input.

Fixes in the next run
---------------------

- Setup is repaired with ``scan_en`` held at 0, and the enable is freed only for hold repair, so shift paths still get hold cells.
- The memory clock pins are driven by BUFx16f buffers, hung on the register tree after it is built.
- The scan swap stage rebuilds each OA222 reset bypass multiplexer as OA22 on its two select pairs, which is the same function. The sign-off equivalence and RTL checks prove the result.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r02
     - next run
   * - WNS after the tree, func at SS (ps)
     - about -90
     - +28.3
   * - Hold cells at memory inputs
     - 616
     - 62
   * - Memory clock arrival against the register mean (ps)
     - 20 to 37 late
     - 30 to 50 early
