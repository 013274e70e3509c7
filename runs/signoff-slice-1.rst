First whole sign-off run of the slice
=====================================

The sign-off command was run in full on ``gmc_slice`` (revision A, the
layout of route-1, commit 2376923, three cores). The first attempt was
stopped by the machine's memory limit while other runs shared it. The second
was stopped by hand after 55 minutes, to leave the memory to a CI run, so it
has no verdict. These checks had finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    6 of 7 items passed
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
           breq_addr[0], breq_addr[1], breq_addr[2], breq_addr[35], breq_addr[36] and 1 more
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed, 714 s
   PASS  routing      6 of 6 items passed, 2059 s

The unread inputs are the three low bits of each bank request's line
address. They follow from the bank number and the tag, so the bank neither
stores nor compares them, and they are now listed with that reason in the
slice's configuration.

Not finished: timing, electrical, clocks, power, IR drop, DRC, gate-level
simulation, the RTL comparison, crossings, coverage and mutants. The
placement and routing checks alone took 45 minutes, so a whole run of each
level needs the machine to itself.
