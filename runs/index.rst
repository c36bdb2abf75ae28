Runs
====

Each row is a run that decided something. Slack is at ``SS_aged`` for setup and the worse of ``SS_aged`` and ``FF`` for hold; figures from the flow's own reports use its constraints, and figures from sign-off use the sign-off modes. Area is cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area (um2)
     - record
   * - pipe flow 1
     - ``nsh_pipe``
     - placement
     - -310
     -
     -
     -
     -
     - 29,285
     - nsh_pipe_first_layout.rst
   * - pipe flow 2
     - ``nsh_pipe``
     - GDS
     - -14.9 (flow constraints)
     - -91
     - +13.8
     - 57 tracks on 57 gcell edges at the end of global routing
     - 0
     - 29,747
     - nsh_pipe_first_layout.rst
   * - pipe sign-off 1
     - ``nsh_pipe``
     - whole run
     - +32.8
     - 0
     - +12.4
     -
     - 0
     - 6,606 (cells only)
     - nsh_pipe_first_layout.rst
   * - pipe flow 3 and sign-off 2
     - ``nsh_pipe``
     - GDS, whole run
     - +16.8
     - 0
     - +12.6
     -
     - 0
     - 6,617 (cells only)
     - nsh_pipe_first_layout.rst
   * - top flow 1
     - ``nsh_classifier``
     - placement
     - -11.4 without scan_en; -2,494 with it
     - -27.2 without scan_en
     -
     -
     -
     - 14,638 (top cells)
     - nsh_classifier_placement.rst

Sign-off figures are also in ``runs/signoff.csv``, written by ``signoff run --record``.
