Gokarna-DM
==========

Gokarna-DM is a distribution matcher for a coherent transponder DSP, built on
ASAP7 at 1.0 GHz. It maps one 24-bit index per cycle to a block of 16 amplitude
labels chosen among eight candidate compositions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - content
   * - ``interface.rst``
     - ports, timing, AHB-Lite slave, registers, library, commit and resets
       as seen from outside
   * - ``plan.rst``
     - design specification, with arithmetic, pipeline, crossing, floorplan,
       power grid, timing budgets, scan and derived sizes
   * - ``design_review.rst``
     - review findings, fixes and the runs that cover them
   * - ``integration.rst``
     - notes for chip integration and the hand-off views
   * - ``releases.rst``
     - what each release changed, its figures, the hand-off folders, the
       commands, and the open items and known weaknesses
