Mutant survivors and the tests that answer them
===============================================

The first mutant run of the complete RTL met both bars (26 of 30 over all modules,
14 of 20 in control logic) with five survivors. Each was traced to what it changes:

======  ===========================================================  =========================================
mutant  change                                                       answer
======  ===========================================================  =========================================
16      ``candidate_seq``, bit 9 of the drag window line stuck at 0  ``limits``: drag centers below line 512
110     ``candidate_seq``, the ``PREPARE_LIMITS`` arm never taken    ``limits``: centers at vertical +127
12      ``u_vote1`` address bit 4 stuck at 1 (a later draw)          ``limits``: a 120-column line buffer
102     ``window_fetch``, ``slot_last[0]`` reloaded every cycle      ``edges`` runs with ``+rpause=20``
28      ``block_input``, reset of ``record_mb_y`` removed            reason below
96      ``window_banks``, reset of ``enable`` removed                reason below
======  ===========================================================  =========================================

Mutant 102 shows only when row 15 of a zero-area slide arrives late: its area is
then marked ready early and the zero group reads one stale pixel at its last
position. The fabric model now delays the first beat of 20% of the bursts by 64
cycles in the two ``edges`` runs, and two 64x256 frames in ``edges`` move blocks by
one pixel alternately so that only the zero group reaches the stale column. Each
such run killed it at eight seeds out of eight.

Two survivors change nothing that a port can show:

- 28: ``record_mb_y`` is written when a slot is acquired, before any item can name
  that slot. Frame-end items carry a slot, but neither their records nor the
  sequencer read the row.
- 96: during a core reset ``enable`` reloads ``bank_read | data_load``, and both are
  held at 0 by the reset. The synchronized reset stays low for at least two edges, so
  the only difference is a possible SRAM read on the first edge of a reset, which is
  never captured because the capture enable is held in reset too.

Both pass all twelve runs in every mutant run. After the new tests the checks pass
with these two survivors only (lock, design, bench, coverage and mutants, on the RTL
of commit caad3a6 with the run list of design.json).
