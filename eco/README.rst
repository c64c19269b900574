ECO edit files of earlier layouts
=================================

The flow and CI do not use these files: each names cells or wires of one layout and runs only
at the commit given here, where it sits in ``flow/katabatic/``.

.. list-table::
   :header-rows: 1

   * - File
     - Layout
     - Commit
   * - ``eco_rt_ready4.tcl``
     - top run 31, ECO round 7: ``rt_ready[4]``'s two wire buffers to SLVT
     - ``a9d11e6``
   * - ``eco_notch.tcl``
     - top run 9, ECO trial: the notch's track band on a database routed without it (stopped)
     - ``603a18c``
