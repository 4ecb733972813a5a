..
   ----------------------------------------------------------------------------
   first_synthesis.rst : cell counts that set the equalizer length
   ----------------------------------------------------------------------------

==========================================
Run record: first synthesis and TAPS
==========================================

1 Purpose
=========

The plan sizes the partition at about 27,000 cells and lets the equalizer length
``TAPS`` move from 3 to 7 after the first synthesis. The partition was
synthesized at the slow corner at 1.0 GHz, with the keep-registers policy and
every threshold allowed, at three lengths from the RTL of commit 26f45cf. Only
``TAPS`` differed between the runs.

2 Counts
========

The cells of each unit are listed below for the three lengths.

.. table:: Partition cells by unit

   ====================  ========  ========  ========
   Unit                  TAPS 3    TAPS 4    TAPS 5
   ====================  ========  ========  ========
   ``brx_frontend``      1,208     1,203     1,204
   ``brx_prebuf``        248       255       249
   ``brx_ifest``         4,886     5,085     4,959
   ``brx_shifter``       2,739     2,764     2,765
   ``brx_equalizer``     8,010     10,620    13,501
   ``brx_carrier``       2,527     2,562     2,573
   ``brx_onu_state``     1,667     1,713     1,931
   ``brx_burst_ctrl``    658       699       748
   ``brx_reg_stop``      882       924       911
   partition's own       730       764       661
   total                 23,555    26,589    29,502
   ====================  ========  ========  ========

Each tap costs about 2,600 cells in the equalizer. The synthesis estimate of
the layout met the 1,000 ps clock at each length, by 5, 8 and 3 ps.

3 Decision
==========

``TAPS`` is set to 4, whose count of 26,589 lies 411 cells from the plan's
27,000. Five taps lie 2,502 cells over it and three 3,445 under it. The units
outside the equalizer differ by a few percent between runs because synthesis
maps them differently, not because their logic changed. The top's own logic
synthesized to 25,894 cells, against the plan's first estimate of 14,000 and the
ceiling of 28,000. Its packer FIFOs alone hold 6,144 bits in registers.
