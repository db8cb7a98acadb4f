.. ---------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

1 Table
=======

Each run below was made with ``make`` at the commit given, at 8 threads. WNS
and TNS are slow-corner (SS) setup in the functional mode, with scan flops,
clock gates, 5% derates and the specification's uncertainty on every clock;
before the clock tree they rest on ideal clocks and placement estimates. Hold,
overflow and DRC are given once the steps that measure them have run. Area is
the standard-cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01_first_rtl
     - 23c8a2b
     - detailed placement
     - -167.7
     - -167.7
     - not run
     - 0.099
     - not routed
     - 10,174
     - not recorded
   * - r02_release_bound
     - 4fa6178
     - detailed placement
     - +30.1
     - 0
     - not run
     - 0.099
     - not routed
     - 10,184
     - 70,470

2 Records
=========

The runs that decided something have a record of their own.

============================  ==============================================
Record                        Subject
============================  ==============================================
r02_release_bound.rst         The converter release flag's crossing from
                              clk_dac into clk_mac gets its bound.
============================  ==============================================
