rebuild-2.1: releases 2.0 and 2.1 rebuilt from their commit
===========================================================

``make rebuild-2.1 REBUILD_2_1_JOBS=8`` at commit 91c229e checked the release 2.1 commit 9cb6177 out into a work tree under ``build/rebuild-2.1/src`` and ran that commit's own ``make signoff`` and ``make handoff`` there, with ``TOOL_THREADS=4`` and 8 cores for each sign-off run, beside other work on the machine. It ended with exit 0 after 111 minutes.

.. code-block:: text

   SIGNOFF PASS euraquilo_olt: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp (not signed off): 3 passed; not applicable: lock; ...
   SIGNOFF PASS euraquilo_olt_mask_key: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PARTIAL euraquilo_olt_ihp_mask_key (not signed off): 3 passed; not applicable: lock; ...
   handoff: build/handoff/MANIFEST.txt names 13 views, commit 9cb6177, run rebuild-2.1
   rebuild: ended with exit 0 after 111 minutes

The work tree has no copy of the locked limits beside it, so the lock item had nothing to compare and was not applicable, and the IHP references passed design, bench and size. Every other figure repeats the release run of 2.1 (run release-2.1): setup +1.099 ns on both releases, hold +0.070 ns on 2.0 and +0.067 ns on 2.1, 105.68 mW on both, synthesized cells 23,279 and 23,322, IHP cells 29,113 and 29,148. No step of the release's own checks failed.

Afterwards, in the main checkout at commit 95d918c:

.. code-block:: text

   handoff: build/handoff/MANIFEST.txt names 13 views, commit 95d918c, run merge-1
   lef_compare: build/rebuild-2.1/src/build/handoff/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: build/handoff/euraquilo_olt.lef: 2048.38 x 1640.16 um, 735 pins, 1127 pin shapes, 16 obstructions
   lef_compare: PASS outline, pins and keep-out obstructions are equal
   spare_list: spare_27_nand2_0 is shut in at Y, and not offered
   spare_list: spare_27_xor2_0 is shut in at X, and not offered
   spare_list: spare_47_or2_0 is shut in at X, and not offered
   router: 3 free spares without an access point, written to build/layout/spare_router/release_2.0.txt
   spares: release 2.0 case PASS

``make lef-compare`` held the 3.0 abstract, built from the layout of run merge-1, to the rebuilt 2.1 one and found them equal. ``make spare-shut-in-2.0`` found on the rebuilt 2.0 final layout the spare that the ECO trial route of run eco-7 had found shut in (``spare_27_nand2_0``), and two more at an output, and the router found the same three.
