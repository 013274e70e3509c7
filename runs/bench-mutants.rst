Bench, mutants and coverage
===========================

Every bench run passes on seeds 1 to 5 in Verilator (about 9 s a seed for
all twelve runs) after the quotas run was brought to the specification: the
quota epoch counts only cycles in which ``gmc_dist`` is clocked, so the bench
keeps the clocks running with cold misses wherever an epoch must end, and
checks that learned quotas outlast an idle stretch longer than an epoch
(commit 10fadbc). The protocol models' counterexamples were added to the
misses, collide and registers runs (commit 6c29d75).

An earlier mutants run could not start, because its run without a mutant
failed: the RTL as the mutation tool reads it wrote the tag word's victim
field through a variable part-select, which that reading simulated wrongly in
every bank. The field is now replaced by a loop of constant selects, which
every reader simulates alike (commit 813af7d).

.. list-table::
   :header-rows: 1

   * - mutants run
     - caught of 30 (bar 26)
     - caught of 20 in control (bar 14)
     - time
   * - first, after the quotas fix
     - 22
     - 14
     - 24 min
   * - second, with replacement cases in every bank
     - 23
     - 13
     - 31 min
   * - third, with the set, entry, epoch and fill-hold cases
     - 25 (one more proved harmless)
     - 17
     - 81 min

Survivors
---------

We traced each survivor of the second and third runs to the expression that
it changes and gave it a case, unless no port can show it. Numbers are those
of the mutants report, which draws the same mutants while the RTL stays as
it is.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 93
     - bank 7 writes the ranks of set 52 on every rank write but its own
     - set sweep, quotas run
   * - 108
     - bank 2 never writes the ranks of set 43
     - set sweep, quotas run
   * - 10
     - bank 3's hit counter of class 1 at position 2 compares bank 7's class
     - second first epoch, quotas run
   * - 96
     - any other entry's tag write clears the lock of entry 6, and its own
       does not
     - entry sweep, misses run
   * - 8
     - ``sta0`` is also held in the tag-write slot of its own fill
     - fill hold on every port, collide run
   * - 13
     - bank 6 counts way 2 toward class 0 only when another class owns it
     - quota standing case, quotas run
   * - 5, 9
     - a slice's input ID register changes, and bank 1's hit position
       reloads, while their valid flag is low
     - none
   * - 105
     - the hit counter of class 0 at position 5 is cleared at every step of
       the quota computation
     - none
   * - 91
     - during a core reset, bank 4's set 55 loads the pending rank row
       instead of its reset ranks
     - none
   * - 24
     - slice 1's idle counter skips counts
     - none
   * - 18
     - the quiet term that an invalidate-all waits for ignores slice 1's
       busy flag
     - none yet
   * - 92
     - the close of entry 9 in bank 2 leaves the entry open
     - none yet
   * - 19
     - a ``QUOTA`` field above 8 passes the bounds check
     - proved harmless in the third run

The new cases are these.

* The set sweep drives one request to each of the 512 sets per round, with
  expectations from the reference model. Case files can now mark a group of
  misses that may come in any order. From reset ranks each set takes seven
  lines of class 0 and one of class 1, a hit on its oldest line, misses of
  classes 0, 1 and 2 under quotas fixed at 2,1,3,2, and then hits on some of
  its three oldest lines of class 0, chosen by the set number, so that
  neighbouring sets no longer hold the same ranks. Without that last step
  every set holds the same ranks as the others, and a set that takes another
  set's rank writes shows nothing.
* The entry sweep puts a full set's miss at each entry from 0 to 13 behind
  fillers in other sets, releases one filler, and then sends a second miss
  and a lookup of the first line to the full set. Fifteen waiters of one
  primary then take entries 1 to 15 of every bank, and ``STATUS`` must read
  idle once every record is free.
* The second first epoch counts hits at positions 1 and 2, spread so that
  the hits of bank 0, 1, 2, 3 or 6 alone decide the quotas (2,3,1,2, and
  2,1,3,2 without bank 3). The first epoch case only has hits at positions 1
  and 3.
* The fill-hold case, which needs the hits behind a fill to take exactly 12
  cycles, now runs on every port instead of the triangle ports alone.
* The quota standing case fills one set of every bank from reset ranks so
  that class 0 holds exactly its quota in ways 2 and 0 while class 1 is
  above its own. A miss of class 0 must then replace its own oldest line.
  It came after the third run, and was checked on that run's mutated
  netlist, where it catches mutant 13 and every run without a mutant
  passes.

Each new check was seen to fail on its mutant applied by hand to a copy of
the RTL outside the repository, with the hand mutant applied in every bank
where the report names one: the sweep on a lost rank write of set 43 and on
an inverted decode of set 52, the entry sweep on the entry 6 lock (wrong
victim, then an unexpected miss) and on a waiter at entry 9 that is never
freed (a stalled beat with assertions off, a failed assertion with them on),
the epoch on the bank 3 counter (``QUOTA_NOW`` 0x2312 against 0x2132) and
the fill hold on ``sta0`` (13 cycles). The quota standing case failed on the
report's own mutant 13. The idle check fails when ``STATUS`` is read before
the gates can have closed.

The five survivors marked none cannot show at a port.

* Mutants 5 and 9 change hold registers whose value is used only in the
  cycle after they load.
* Mutant 105 clears a counter that the computation never reads. A class
  that holds q ways is offered k more from position q, and q+k-1 is at most
  4, so the counters of positions 5 to 7 are never read.
* Mutant 91 gives the empty ways of one set another order. A valid way
  always ranks below every invalid way, because a fill takes the least
  recent invalid way and moves it to rank 0, so that order only decides
  which physical way a line takes.
* Mutant 24 closes slice 1's gate after 32 idle cycles instead of 64. A
  request still opens every gate at once, and ``STATUS`` still reads idle
  only once the gate of ``gmc_dist`` closes, which waits for every slice.
  Only power changes.

The proofs that would set these aside were stopped by the memory limit in
both earlier runs and ran out of time in the third.

Lines lost in the set sweep
---------------------------

A first set sweep, written for the rank survivors but not committed,
reported 28 of 512 sets losing a line that had just been hit, on the design
without mutants. We rebuilt the sweep from the replacement rules of the
interface and the reference model, starting from a core reset, and on the
design as it stands every set of every bank keeps the line that was hit and
evicts exactly the lines that the model evicts, on seeds 1 to 5. The fault
was in the first case, and the RTL needs no change.

Two things make a hit line leave without any fault.

* A class that holds exactly its quota misses in its own ways (rule 3 in
  Interface, Replacement and way quotas). If its only way in the set is the one just hit, that
  line goes. With random classes under the quotas that the controller learns
  from an epoch without hits (5,1,1,1), the model evicts the line just hit in
  7 to 15 of 512 sets, and under 2,3,1,2 in 1 to 6.
* The quotas run's earlier cases and the clock keeper's cold misses (class
  3, sets 32 to 63) leave lines behind. Run without the reset before it, the
  rebuilt sweep fails in many sets.

Coverage
--------

Three branches that need over 65,000 events (hit counter and
``FILL_DROPS`` saturation, the carry into the high half of ``MISSES``) are
excluded with their reasons, six points in all.

.. list-table::
   :header-rows: 1

   * - coverage run
     - lines
     - branches
   * - before the exclusions
     - 99.6% (1,124 of 1,128)
     - 99.1% (420 of 424)
   * - with the new cases and the exclusions
     - 100% (1,122 of 1,122)
     - 100% (418 of 418)

The last run still fails its check, because two of the exclusion texts
(``drop_count <= '1`` and ``miss_high <= miss_high_plus``) match no point.
The other text of each of those exclusions already takes both points, so
the two texts can go from the configuration.

Not checked
-----------

* The third run caught 25 of 30, one short of the bar. The quota standing
  case catches mutant 13 on that run's netlist, which makes 26 of 30, but it
  has not yet been through a whole mutants run.
* Mutant 18 could let an invalidate-all start while a lookup is inside
  slice 1 but no longer in ``gmc_dist``, so that it misses instead of
  hitting. The register file waits for eight quiet cycles, which should
  cover the four cycles from the bank request register to tag compare, and
  no case aims a lookup at that moment.

* Mutant 92 matters only after a fill or replay op has closed entry 9 of
  bank 2 and before the entry frees, which for a normal fill is the cycle
  of its tag write, where a tag hit wins anyway. For a no-allocate entry a
  lookup in the cycle or two after the replay would join the closing entry
  instead of sending the next miss a cycle later, and the line and the
  number of misses stay the same. We found no port that shows it, but no
  proof or case settles it.

