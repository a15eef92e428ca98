s12: whole sign-off of main's flow after release 1.6
====================================================

s12 is ``make signoff LAYOUT_THREADS=7`` in a clean clone of commit ``728259e``, with ``build/`` linked to an empty folder and HOME empty. Its flow carries the review's fixes after release 1.6 (``f959e4b``, design review rows C33, C34 and C37). It took 73 minutes, from 00:34 to 01:47, with other work on the machine for the first half of it. Its final DEF equals that of s11 byte for byte, and the ECO sized the same 11 cells.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1916 s
   SIGNOFF PASS spf_former: 30 passed; not applicable: frozen, rebuilt, levels, faults

Without ``--record`` the run's figures were compared with those that s11 wrote into ``runs/signoff.csv``, and the record check passed (setup +0.201 ns, hold +0.075 ns). The project's own checks gave what they gave on s11: the clock-tree check passed at every corner and mode, the trunk check failed with 90 exceptions on 555 nets, the late-only ageing check read +0.184 ns, scan shift passed on all eight chains, and the reset check and the twelve bench runs passed. Release 1.6's runs s11 and rel16 therefore hold for main's flow.
