readout-doc-1: CI on the Readout link wording
=============================================

Commit dffa757 corrects the rate of the readout link in the Interface (Readout link) and the rate of the payload unit's read side in the Units (payload unit, gated banks). Both now say one word every two cycles on average, and that two words can come at consecutive edges. No design, constraint, flow or test file changed, so no layout or sign-off run was made for it. The release 3.1 figures stand as the release run release-3.1 at commit 70c7c66 gave them.

The fetch pattern was read from ``rtl/olt_payload.sv`` and not simulated. A fetch needs at most one of ``fetch_valid``, ``held_valid`` and ``ro_valid`` high. With ``ro_ready`` high, a word moves one stage per edge. So while words wait in the buffer, the three flags go 1 0 0, 1 1 0, 0 1 1, 0 0 1 and again, and fetches come at two consecutive edges in every four. While reading this, the comment above ``fetch_room`` was found to name two holding places where the rule counts three. It stays as a row of ``signoff/pending`` (``payload_fetch_comment``).

CI (``.ci/run``, empty HOME) on a clean clone of dffa757, with the locked limits beside the clone, on a newly set-up machine:

.. code-block:: text

   ci: bench-channels3
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 171 s
   ci: bench-channels3 passed
   18 passed, 0 failed

   real    17m54.924s

The 1,075 s include setting up the tools on the new machine. The run on 70c7c66 took 647 s.
