Lane keep-outs and placement density
====================================

With a row keep-out of 1.08 um round every SRAM and a further 2.16 um of soft blockage along each
pin edge, the global placer found only 2,892 um2 of free area for 2,354 um2 of cells. It raised the
target density from 0.62 to 0.81, the least that the cell area over the free area allowed
(0.8140).

The lane's 52% counts the core less the macros, and five macros with 84 um pin edges make the
keep-outs a large share of that. We cut the row keep-out to 0.54 um and the soft blockage to 1.62 um.
The blockage still holds about five buffer widths (BUFx2 is 0.324 um) beside every SRAM pin row, and
only the global placer honours it, so hold repair can use it later.

=========================  ===============  ===============
figure                     1.08 + 2.16 um   0.54 + 1.62 um
=========================  ===============  ===============
free area seen (um2)       2,892            3,236
least feasible density     0.814            0.718
=========================  ===============  ===============

The stand-in netlist was used here, so the timing of these runs means nothing. Hold repair at the
SRAM pins has not been run yet, so whether 1.62 um is enough is still open.
