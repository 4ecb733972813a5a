..
   ----------------------------------------------------------------------------
   brx_port_revb_ir.rst : supply drop of the revision B partition
   ----------------------------------------------------------------------------

==================================================
Run record: supply drop of the partition, revision B
==================================================

1 Run
=====

The first whole sign-off run of ``brx_port_revb`` on this layout (RTL of
commit f3b22f6, layout scripts of commit ad7efbb, four threads) passed every
check but one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1268 s
           fail drop/VSS: 0.84871 % (at most 0.8), 5.94 mV at clkbuf_macro_2 (74.466, 52.38)

Revision A's run on the same scripts gave 4.71 mV (0.67%) at the same cells,
``clkbuf_macro_2`` and ``clkbuf_macro_3``, the clock buffers of the preamble
buffer SRAM, in the row just above the SRAM's corner on the east edge.

2 Diagnosis
===========

The grid's M5 straps stand 5.4 um apart from the core's west edge, and the
SRAM, on the east edge, moves with the narrower core. The currents of the
largest grid edges are the same in both revisions (0.62 mA into the SRAM's
M6 straps); the difference lies in where the nearest core strap falls beside
the SRAM's corner. Two changes were tried on copies of the layout, each
timed and judged by ``--only ir,slack``:

.. table:: Revision B, worst static drop

   ==========================================  ============  ============  ========
   Change                                      VSS drop      VDD drop      Setup ps
   ==========================================  ============  ============  ========
   none                                        5.94 mV       ..            +34.3
   SRAM clock buffers one size smaller         5.33 mV       3.44 mV       +24.1
   M5 straps at 4.32 um                        2.66 mV       2.78 mV       +20.0
   ==========================================  ============  ============  ========

3 Outcome
=========

Revision B's M5 straps now stand 4.32 um apart, which leaves the drop at 0.38%
against the partition's share of 0.8%. Revision A keeps 5.4 um.
