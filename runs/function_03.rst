.. ===========================================================================
.. function_03.rst    holding capacity under the deadline order
.. ===========================================================================

==================================================
Run function_03: holding capacity under deadline R
==================================================

1. Figures
==========

The interleave_deadline run streams 3-line reads and writes with R in the
deadline order of the specification, section 5, and judges reads at 0.99
lines per cycle over the window of that section. It was run in the
simulator at seeds 1 to 16 on the RTL of 863b9b4 and on three trial copies
of its burst issuer outside the repository. The starting utilization comes
from synthesis and the floorplan of ``tdma`` on the frozen die, measured by
the project's utilization check, whose band is 41 to 43%. The results are
given in the table below.

.. table:: Reads of 3-line bursts in the deadline order, seeds 1 to 16

   ================================= ============== ======= ============ =========
   Issuer                            Reads          Below   Cells        Starting
                                                    0.99                 util.
   ================================= ============== ======= ============ =========
   863b9b4, two holding registers    0.9865-0.9908  12      94,038       42.8%
   two holding registers and a flag  0.9892-0.9945  2       94,556       43.2%
   per read ID (first beat not yet
   arrived)
   the same with a 16-entry list     0.9908-0.9927  0       not          not
                                                            synthesized  measured
   four holding registers            0.9929-0.9952  0       97,468       44.6%
   ================================= ============== ======= ============ =========

Writes moved 1.0000 lines per cycle and the longest round trip after the
first 2,000 cycles was 385 cycles in every run. The RTL of d67a474 read
0.9869 to 0.9905 at seeds 1 to 12, so the ring mend of 863b9b4 leaves this
rate where it was.

2. Cause
========

A probe module beside the bench counted the cycles in which the drain
wanted to read and yielded to a bank write (``drain_block``). At seed 1
there were 494 in the phase, against about 440 lines short of 1.0 in the
window. In 138 of them the 8-entry list of pairs written in the other set
was full, so neither waiting beat could take either set. In the other 356
both waiting beats were bound to the set being read, and the arriving beat
was bound to it too, as in the table below.

.. table:: Arriving beat in the yields with list room, seed 1

   ===================================== =======
   Arriving beat                         Yields
   ===================================== =======
   odd line, not the last of its burst   194
   even line, last of its burst          112
   odd line, last of its burst           50
   ===================================== =======

An even last line is bound because its partner, the first line of the next
burst, may already be written in its own set, and the issuer knows only
the list, not the 256 row flags, in the cycle of the beat. A flag per read
ID that marks a burst with no beat yet lets such a line take either set
when its partner has not arrived. That recovered about half the loss but
still left two seeds below 0.99, and it moved the starting utilization out
of the band. Only more holding capacity met 0.99 at every seed.

3. Decision
===========

The die of ``tdma`` is frozen at 58,004 um2, and four holding registers add
1,062 registers and 3,430 cells, which start the floorplan at 44.6%. The
issuer therefore keeps two holding registers, the layouts are built from
863b9b4, and the rate stands in ``signoff/pending`` under
``interleave_deadline_read_rate``. No layout or timing run was made of any
trial copy.
