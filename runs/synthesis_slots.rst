Synthesis at SLOTS = 16 and the choice of SLOTS
===============================================

Both levels were synthesized at full size with ``SLOTS`` = 16, the planned value, against the aged slow view at 689.6 ps.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - estimate in the plan
     - planned limit (x 1.5 synthesized)
   * - ``nsh_pipe``
     - 28,370
     - 6,635
     - 36,000
     - 72,000 (108,000)
   * - ``nsh_classifier``, its own cells
     - 33,796
     - 16,214
     - 32,000
     - 64,000 (96,000)

The pipe count is from the flow's synthesis run of commit 470686a (``build/nsh_pipe/synthesis/cells.txt``); the top count is from a trial synthesis with the pipe as a black box. The pipe comes in 21% under its estimate. ``SLOTS`` takes only the divisors of 16, and 8 halves the slot decoders, the doubling levels and the walker, so it moves the pipe further from 36,000. ``SLOTS`` stays at 16, which is the value nearest the estimate and the one at which a pipe takes a flit every cycle.

The difference from the estimate lies mainly in the data path: the plan counted a full 128-byte window in the extractors, and the pipe keeps only the current 64 bytes and the previous byte, which is enough for every 16-bit field.
