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
     - none, one cycle short of showing (Top mutants 18 and 92, below)
   * - 92
     - the close of entry 9 in bank 2 leaves the entry open
     - gap at every record, misses run (Top mutants 18 and 92, below)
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

Hub survivors of the whole sign-off run
---------------------------------------

The whole sign-off run of ``gmc_dist`` caught 13 of 20 control mutants
against a bar of 14, and 26 of 30 over all modules. Its mutants are drawn in
the hub's RTL and judged by the top-level bench. That run started before the
cases of the third run were merged (commit 1b98dc9), so its bench had
neither the second first epoch nor the quota standing case. Every survivor
sat in the allocation loop or in the hit counters of the way-partitioning
controller, and the bench checked both only loosely. The starve run timed
one port's queue against the bound of 24 and never looked at the order of
grants, and the quota cases left some positions and banks without a deciding
hit.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 95
     - ``sta0`` counts its waits 0, 3, 6, 5, 4, 7 and so on, and turns
       urgent two grants early
     - urgency point of every port, starve run
   * - 99, 103
     - bit 1 of the wait count of ``tri2`` read inverted, and of ``tri3``
       read as 0
     - urgency point of every port, starve run
   * - 28
     - ``sta0`` counts its waits only once it is urgent, so it never is
     - urgency point of every port, starve run
   * - 96, 102
     - the round-robin pointer of bank 7, and of bank 3, never moves
     - turns in every bank, starve run
   * - 15
     - address bit 23 of ``tri3`` reads as 0 in bank 6
     - address walk, starve run
   * - 12, 19
     - one hit counter compares the wrong class for one bank
     - races, quotas run
   * - 90
     - ``tri3``'s wait flag takes the inverse of its next value, so it is set
       in every cycle without a grant
     - urgency point of every port, starve run
   * - 108
     - the controller loads its best step size outside the compare state
     - none, it cannot show

The starve run now does three things in turn.

* Each port sends one lowest-class hit at a time into its own bank while the
  seven others keep that bank busy with top-class hits. The head turns
  urgent once 16 other grants are counted, and the count lags the grants by
  one cycle, so in a bank that grants every cycle it must be granted after
  exactly 17 others. The run also fails if the bank idles in a wait. The
  bound of 24 still holds for every round.
* All eight ports, and then a random set of at least two, stream hits of one
  class into one bank, for every bank. In every window of as many grants as
  there are contenders, each contender must be granted exactly once.
* Every port reads, from every bank, lines whose tag and set walk a one and a
  zero through every bit, so each address bit takes both values on every
  path from a port to a bank.

The races in the quotas run are sixteen epochs of 1,024 cycles, each started
by a core reset with ``EPOCH`` written to 10 and the clocks kept running by
cold misses. In each, two classes hit at one position from 1 to 4, once in
every bank, and race for the same ways. Where both would fit in the ways
left, a third class first takes three ways, or one, with hits at another
position. The winner is ahead by a tie that it wins as the lower class, or
by one hit where it is the higher class. A hit of the winner lost in any
bank, or a hit counted for the loser, hands the ways to the loser, and
``QUOTA_NOW`` then differs from the reference model. The races cover every
class as winner at every position, and classes 1 and 3 as losers to classes
0 and 2. The third class never hits at the race's position, so no counter
that reads another class's hits there can make up a loss.

Each check was seen to fail on a hand mutant in a scratch copy of the RTL
outside the repository, built with every mutant selectable at run time and
each applied only in the queue, bank or counter that the report names.

.. list-table::
   :header-rows: 1

   * - hand mutant
     - run
     - first error
   * - 95
     - starve
     - ``sta0``: the low-class head was granted after 15 grants to others in
       bank 5, expected 17
   * - 99
     - starve
     - ``tri2``: granted after 15 grants to others in bank 7, expected 17
   * - 103
     - starve
     - the low-class request of ``tri3`` never returned from bank 2
   * - 28
     - starve
     - the low-class request of ``sta0`` never returned from bank 5
   * - 96
     - starve
     - round robin, bank 7: grants 0 to 7 went to ports 00000011
   * - 102
     - starve
     - ``umm0``: granted after 21 grants to others in bank 3, expected 17
   * - 15
     - starve
     - miss for line 7ff7fbfa1, which no outstanding request names
   * - 12, at class 0 position 2 of bank 5
     - quotas
     - ``QUOTA_NOW`` reads 00001232, expected 00001214
   * - 12, at class 1 position 3 of bank 2
     - quotas
     - ``QUOTA_NOW`` reads 00001412, expected 00001142
   * - 19, at class 3 position 1 of bank 6
     - quotas
     - ``QUOTA_NOW`` reads 00002114, expected 00001214
   * - 19, bank 4 at every counter
     - quotas
     - ``QUOTA_NOW`` reads 00002114, expected 00002213 (an earlier case)
   * - 108
     - quotas
     - none, the run passes

Mutant 99 looks harmless at first, since the inverted bit only relabels the
count. It is not, because a cycle without a wait writes the inverted value
back, so the count drifts. Our first hand copy of mutant 90 inverted only
the reset value of ``waited_q``, which cannot show, because the head is empty
in the first cycle after reset. The report's mutant inverts the output of
the reset multiplexer in every cycle, and the mutants run below shows the
urgency check catching it.

Mutant 108 changes no port. It lets ``best_ways`` load the step size under
test in every state. It loads only when the candidate is better, which
outside the compare state happens only before the first candidate of a step,
whose compare overwrites it. A later candidate's partial sum cannot beat the
best before its compare, because the candidate one position shorter already
lost or became the best. In the apply state the sum under test is 0. No
proof has settled it.

Mutants 12 and 19 name the compare and the read, but not the counter or the
bank. The controller never reads the counters of positions 0 and 5 to 7 (a
class that holds q ways is offered positions q to q+k-1, which lie between
1 and 4), so if the drawn counter is at one of those positions the mutant
cannot show, and the races cannot catch it.

The starve run grows from 1,159 to about 7,800 cycles and the quotas run by
about 22,000 cycles. All twelve runs take 10.0 s to 11.9 s a seed on seeds 1
to 5, against 9 s before, and every run passes.

We then ran the bench and mutants checks of ``gmc_dist`` alone on these
commits, with the RTL unchanged, so the draw is the same.

.. list-table::
   :header-rows: 1

   * - mutants run of ``gmc_dist``
     - caught of 30 (bar 26)
     - caught of 20 in control (bar 14)
   * - whole sign-off run, before the merge
     - 26 (one more proved harmless)
     - 13
   * - with the urgency, turn, address and race cases
     - 30 (one more proved harmless)
     - 19

The bench and mutants checks took 14 minutes with two jobs. The run reports
100 % of all mutants and 95 % in control, with mutant 108 the only survivor.
Mutant 19 fails first in the second first epoch, which the earlier run did
not have, and again in the races. Mutant 12 fails first in the races
(``QUOTA_NOW`` 00001313 against 00001214). Every other former survivor fails
first in the starve run, mutant 90 because the low-class request of
``tri3`` never returns from bank 2, and the rest with the errors listed
above.

Slice survivors of the whole sign-off run
-----------------------------------------

The whole sign-off run of ``gmc_slice`` passed both mutant bars, 26 of 30
over all modules (one more proved harmless) and 14 of 20 in control, and
left ten survivors. The slice's mutants sit in every copy of the slice, so a
mutant of ``g_bank[0]`` lives in banks 0, 2, 4 and 6, and one of
``g_bank[1]`` in banks 1, 3, 5 and 7.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 2
     - the unlock bypass of a tag write one stage ahead inverts the lock of
       way 6
     - miss bursts across a fill, misses run
   * - 3
     - way 3 is left out of one class's count of the ways it holds
     - a class at its quota in every way, misses run
   * - 30
     - the rank bypass of a hit one stage ahead compares one way with the
       way four apart
     - hits back to back on the oldest way, misses run
   * - 101
     - an entry's lock is cleared in every cycle without a tag write, and
       not by its own
     - two held misses after a fill, for every entry, misses run
   * - 8, 102
     - the slice's return client resets to 2, and its return data loads
       while not valid
     - none, the hub reads both only with the valid bit
   * - 90
     - the tag memory is also read for replays
     - none, a replay's compare is not used
   * - 106
     - a lookup loads the entry field of the access stage
     - none, only fill, replay and tag-write ops read it
   * - 94
     - one way of one set resets to the rank of its neighbour
     - none, see below
   * - 97
     - a no-allocate replay never closes its entry
     - none, as mutant 92 above

The new cases stand in one file, run at the end of the misses run from a
core reset, with ``QUOTA`` fixed at 2,2,2,2 and every expectation from the
reference model.

* Two misses are held in a full set of every bank right after a fill has
  freed the entry that the first takes, for every entry from 0 to 14, with
  fillers in other sets holding the entries below. The second miss must
  pass over the first one's way, so both lines must hit afterwards.
* In 32 sets of every bank a class holds exactly its quota, in way w and
  way w+4, while the next class holds four ways. Every class is placed in
  every way. A miss of the class must replace its own older line, and the
  oldest line of the class above its quota must stay.
* In eight sets of every bank the oldest way is hit, and another way right
  behind it, while the way whose number differs in bit 2 is next oldest. A
  miss must then evict that next oldest way.
* A miss in a full set is held, its fill is released at one of eight
  offsets, and five more misses of the set follow back to back, so that in
  some trials the fill's two slots fall inside the burst. Every new line
  must hit afterwards.

Mutant 94 gives one way of one set the reset rank of its neighbour, so two
invalid ways share a rank. Where that pair is the oldest, the victim logic
ORs their numbers and picks the odd way of the pair, which is the way the
reset ranks pick anyway, and the first fill into either way resolves the
tie. Where the tie would pick a valid way instead, we expect the set sweep,
which fills every set from reset ranks, to fail, so the drawn variant is
most likely one of the others. No proof has settled it.

The misses run grows from about 24,000 to 55,000 cycles. All twelve runs
now take 11.4 s to 13.5 s a seed on seeds 1 to 5, and every run passes.

Each case was seen to fail on a hand mutant in a scratch copy of the RTL,
applied only in the banks that the report names, with the run passing
without a mutant. The report names no class, way index or entry for
mutants 3, 30 and 101, so we tried one or two of each. A first hand copy of
mutant 101 that cleared every entry's lock was already caught by the entry
sweep, which is why the new case walks the entries one at a time. A first
version of the rank case, with sixteen hits back to back in one set, caught
the rank mutant at way 1 but not at way 6, and was replaced by the one
above.

.. list-table::
   :header-rows: 1

   * - hand mutant
     - first error in the misses run
   * - 2, in banks 0, 2, 4 and 6
     - miss for line 000001351 where none is expected
   * - 3, class 2 in way 3 of banks 1, 3, 5 and 7
     - miss for line 000000298 where line 000000108 is expected
   * - 30, way 1 of the odd banks
     - miss for line 000000f36 where line 000000140 is expected
   * - 30, way 6 of the odd banks
     - miss for line 000000338 where line 000000140 is expected
   * - 101, entry 5 of the odd banks
     - miss for line 000002505 where line 000002d86 is expected
   * - 101, entry 13 of the odd banks
     - miss for line 000004505 where line 000003d86 is expected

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
  hitting. The section Top mutants 18 and 92 below aims a lookup at that
  moment and measures why it cannot show.

* Mutant 108 of the hub is the only survivor of the last mutants run. We
  argue above that it cannot show, but no proof has settled it.
* The slice cases were checked on hand mutants only. No mutants run of
  ``gmc_slice`` has been made with them.
* Mutant 92 is answered by a case in the section Top mutants 18 and 92
  below. Our first reading of it, that no port shows it, was wrong.


Survivors of the make signoff run on commit 7059762
----------------------------------------------------

The whole sign-off runs of the ``make signoff`` run on commit 7059762 drew
the same mutants as the runs above and judged them with the bench of that
commit. ``gmc_slice`` caught 29 of 30 over all modules (one more proved
equivalent) and 15 of 20 in control, and ``gmc_dist`` 30 of 30 (one more
proved equivalent) and 19 of 20. Seven mutants survived. The six in the
slice are the ones that the section above answered with none, and the one
in the hub is mutant 108 again. The change texts name no bank or set, so we
read each mutant's select line in the mutated netlist of its report. A
mutant of ``g_bank[0]`` sits in banks 0, 2, 4 and 6, and one of
``g_bank[1]`` in banks 1, 3, 5 and 7. Two of the earlier descriptions were
wrong and are corrected here (94 and 97).

Revision B's runs of the same ``make signoff`` (``gmc_slice_b`` and
``gmc_dist_b``) drew the same mutants from the same mutated netlists and
left the same survivors. Only the run that first caught some hub mutants
differs.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 97
     - in banks 0, 2, 4 and 6 the replay of a no-allocate primary never
       closes its entry
     - burst behind the replay, misses run
   * - 8
     - the client field of each slice's bank 0 output register resets to 2
     - none, read only with the valid bit
   * - 102
     - the data field of each slice's bank 0 output register loads in every
       cycle
     - none, read only with the valid bit
   * - 90
     - banks 0, 2, 4 and 6 also read the tag memory for replay ops
     - none, a replay's compare is not used
   * - 106
     - in banks 1, 3, 5 and 7 a lookup loads the entry field of the access
       stage from the queue of granted ops
     - none, only fill, replay and tag-write ops read it
   * - 94
     - during a core reset, set 60 of banks 0, 2, 4 and 6 loads the pending
       rank row instead of the reset ranks
     - none from any reset state, see below
   * - 108 (hub)
     - ``best_ways`` loads the step size under test whenever it is better,
       in every state and not only in the compare state
     - none, see below

Mutant 97 can show, and our earlier answer was wrong. The entry stays open
until its last waiter has had its beat, so while the primary has waiters
every later lookup of the line joins it instead of missing again, against
Interface, Where requests meet. The sequencer gap case already sends a burst
of 16 lookups across the second fill of a no-allocate line in every bank,
but it only checked that the burst drains. It now also requires at least
three miss requests for the line, the two that the case sends and at least
one from a lookup behind the replay. On the design the line sends three or
four in every bank on seeds 1 to 5, and on the mutant two in each even bank
on seeds 1, 2 and 5. The check adds no cycles. All fourteen runs pass on
seed 1 in 12.3 s together (misses 3.6 s, quotas 5.1 s, the rest under
1 s each), and the misses run also passes on seeds 2 to 5.

The others cannot show at a port.

* Mutants 8 and 102. The output valid of a slice's bank and its client and
  data fields load on the same edge from the bank's return, so while the
  valid is high both designs hold the same client and data. The only reader
  is the return input register of ``gmc_dist``, which takes all three on one
  edge and uses client and data only through the match with the valid bit.
  A port with no match takes zeros into its return register.
* Mutant 90. A replay carries its way from the miss table and never
  allocates, so nothing uses its compare results. Hit, hit position, data
  read and victim need a lookup, and the miss table takes the victim's
  no-allocate flag only with an allocating lookup. The tag write-back merges
  into the word on the memory output, but it follows its fill op by exactly
  one cycle (the bank asserts this), and the fill reads the memory itself.
* Mutant 106. The entry field reaches the miss table only as the close
  entry of a fill or replay, the unlock entry of a tag write and the beat
  entry of a fill or replay. Fill and replay ops load it in their own access
  cycle in both designs, and a tag write keeps the field of the fill one
  cycle ahead of it, which is never a lookup.
* Mutant 94. The pending row is computed from a row of ranks, so after any
  reset from a state that the design can reach, set 60 starts from some
  order of the ranks 0 to 7 instead of the way numbers. Every way is then
  invalid. A fill takes the least recent invalid way and gives it rank 0, so
  the valid ways always hold ranks 0 to v-1 in order of use, whatever order
  the invalid ways were in. Only the physical way that a line is placed in
  changes, and no port shows it. The exception is power-up. If the compare
  stage of an even bank rests on set 60 through the whole first reset and
  that row powers up with two equal ranks, the reset keeps the tie, and the
  victim logic can then pick a valid or locked way. No port can place the
  pipeline there, and the mutants check starts from all ones, where it
  rests on set 63.
* Mutant 108. ``best_ways`` is read by the compare only once ``best_found``
  is set, and by the apply state. From the counting state to the first
  compare of each step ``best_found`` is low, and that compare loads the
  same value in both designs. With ``best_found`` set, the sum under test in
  the fetch and sum cycles of candidate (c, k) covers the first k-1
  positions. It is 0 for k = 1. For a larger k, candidate (c, k-1) has just
  been compared with that same sum S. If it became the best, S times k-1
  is not above S times k. If it lost, S times the best ways is at most the
  best sum times k-1, so it is not above the best sum times k either. In
  the apply state the sum under test is 0. The products fit their 21 bits,
  so none wraps. The value that is read is therefore the same in both
  designs.

We checked the new case on a hand copy of each slice mutant in a scratch
copy of the RTL, applied only in the banks named above and selected at run
time, and on the report's own mutated netlist built into the bench as the
sign-off command builds it (all-ones start). For mutant 108 we ran the
controller beside its mutated copy on random hit reports, with random
epochs, resets and fixed-quota toggles, for 3 million cycles on each of
seeds 1 to 3 (about 11,000 quota computations each). ``best_ways`` differed
in 21% of the cycles, and the quotas, learned quotas, state and counters
never differed. A copy that instead breaks ties toward the later candidate
differed at its first computation.

.. list-table::
   :header-rows: 1

   * - build
     - runs
     - without a mutant
     - mutant 97
     - mutants 8, 90, 94, 102 and 106
   * - hand copy of the RTL, assertions on
     - all 14, seed 1
     - pass
     - misses fails
     - pass
   * - report's mutated netlist of ``gmc_slice``
     - the 12 sign-off runs
     - pass
     - misses fails
     - pass

Both failing runs stop first at the same line::

  ERROR edge 11508 (9598000): sequencer gap, bank 0: line 000001341 sent 2 miss requests, so no lookup after the replay missed again

Not checked:

* The whole run of ``gmc_slice`` in make-signoff-2 (commit b2f63a2, below)
  measured the new check: 16 of 20 in control, with mutant 97 caught.
* The reasoning for mutants 8, 90, 94, 102, 106 and 108 is not a proof by
  a tool. The sign-off command's proofs compare a partition's outputs in
  every cycle. They found mutants 8 and 90 changing them (the return client
  while its valid is low, the tag memory's read enable), which neither the
  hub nor the bank reads then, and ended undecided at eight time frames for
  the others.
* Mutant 94 at power-up was reasoned only, not simulated.

Mutants in make-signoff-2
-------------------------

The release run (make-signoff-2, commit b2f63a2, the bench with the
sequencer gap check) drew the same mutants. Mutant 97 is caught, and the
survivors are those answered above:

.. code-block:: text

   gmc_slice  all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   gmc_slice  control 80 % (at least 70), 16 of 20 caught
     note: survivor 8 (all), 90, 94, 102, 106 (control)
   gmc_dist   all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   gmc_dist   control 95 % (at least 70), 19 of 20 caught
     note: survivor 108 (control)

.. csv-table:: Mutants caught in control
   :header: level, make-signoff-1 (7059762), make-signoff-2 (b2f63a2)

   ``gmc_slice``, 15 of 20 (75.0%), 16 of 20 (80.0%)
   ``gmc_dist``, 19 of 20 (95.0%), 19 of 20 (95.0%)

Top mutants 18 and 92
---------------------

These two top survivors of make-signoff-3 (release 1.1, commit 014cb93) had
no case. Both now have one, and each was run on a hand copy of its mutant in
a scratch copy of the RTL outside the repository, built as ``make
bench-build`` builds the bench.

Mutant 92 keeps entry 9 of bank 2 open after the fill or replay op that
closes it. After a no-allocate replay the entry is freed only once its last
waiter has had its beat, so while waiters remain, a later lookup of the
line joins the entry instead of missing again. The plan says that lookups
granted more than one cycle after a no-allocate fill's replay miss again
(Assabet-GMC plan, Banks). The sequencer gap case sends its
burst behind the replay only with the line in record 8, where the mutant
does not sit.

The new case, gap at every record, runs in the misses run after the retire
case. In every bank and for each of the 16 records, eight held misses lock
every way of set 57 and held misses of set 58 fill the records below the
aimed one (the lowest free record is the one that a new miss takes), so that
the ninth line of set 57 goes out as a no-allocate miss in that record. The
case reads the record from the miss tag and fails if the line took another.
The held misses of set 58 then retire, leaving seven free records for
waiters, the line's fill is released, and 16 lookups of the line from one
port follow it. At least one of them must miss again.

The case takes 41,970 cycles, and the misses run grows from about 59,000 to
101,000 cycles, which passed the bench's watchdog of 100,000 cycles. The
watchdog, a backstop behind the stall check, is now 200,000 cycles. All
fourteen runs pass on seed 1 in 18.3 s together (misses 7.2 s, quotas
5.7 s), and the misses and idle runs also on seeds 2 to 5.

Mutant 18 leaves slice 1's busy flag out of the quiet term, the term that
an invalidate-all waits eight cycles for. The sweep of the invalidate from
idle case in the idle run now offers its request at each of the eight
offsets in every bank, not only in the bank of the offset's own number, so
that in every slice a lookup taken on the last edge before ready falls (the
fourth after the write reaches the core) is inside the slice while the
invalidation waits. The idle run now takes 26,456 cycles on seed 1.

To see how near the mutant comes, a scratch monitor in a copy of the bench
outside the repository built the quiet term four more times, each with one
slice's busy flag left out, and measured over all fourteen runs on seed 1
the longest run of cycles in which that term was quiet while the design's
own term was not, and the longest quiet run of that term across such a
stretch while an invalidation waited.

.. list-table::
   :header-rows: 1

   * - bench run, seed 1
     - longest stretch quiet only without the slice's flag
     - longest quiet run across it during an invalidation
   * - idle (invalidate from idle sweep)
     - 7 cycles, in every slice
     - 7 cycles, in every slice
   * - latency, misses (slice 0), quotas
     - 7 cycles
     - none during an invalidation
   * - the other ten runs
     - 3 cycles at most
     - none during an invalidation

A slice holds a lookup alone, with ``gmc_dist`` no longer busy, for seven
cycles: from its input register to its output register, after which the
hub's return stage is busy again. The invalidation needs eight quiet cycles
in a row, so the mutant's count reaches seven and is then cleared by the
return, and its pulse goes out on the same edge as the design's. A lookup
waiting longer inside a slice waits on a miss-table record, which keeps the
slice's pending flag, also in the quiet term, high. The mutant cannot show
at a port with the pipeline as it is, one cycle short of it, by this
reasoning and this measure, not by a proof.

.. list-table::
   :header-rows: 1

   * - build, seed 1
     - runs
     - result
   * - the bench of this change, no mutant
     - all 14 (``make bench``)
     - pass
   * - hand copy of mutant 92
     - misses
     - fails
   * - hand copy of mutant 18
     - all 14
     - pass
   * - scratch monitor, no mutant
     - all 14
     - pass, with the figures above

The failing run stops first at this line::

  ERROR edge 35596 (29687000): gap at record 9, bank 2: line 00019f1ca sent 1 miss request, so no lookup after the replay missed again

The whole mutants run of ``gmc_top`` in the fresh-clone CI run on commit
4e1e30d (``ci-fresh.rst``) drew the same mutants, judged with these cases.
Mutant 92 is caught, and the survivors are the other six of make-signoff-3:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2825 s
   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   note: survivor 18 (all): rtl/gmc_top.sv:612: u_clock_gating.slice_busy_seen[1] stuck at 0 in '|slice_busy_seen', in the logic of control_busy

.. csv-table:: Mutants of ``gmc_top`` caught
   :header: run, commit, all, in control, survivors

   make-signoff-3, 014cb93, 26 of 30 (86.7%), 17 of 20 (85.0%), "5, 9, 18, 24, 91, 92, 105"
   fresh-clone CI, daad4ec, 26 of 30 (86.7%), 17 of 20 (85.0%), "5, 9, 18, 24, 91, 92, 105"
   fresh-clone CI, 4e1e30d, 26 of 30 (86.7%), 18 of 20 (90.0%), "5, 9, 18, 24, 91, 105"

The report names mutant 92 as ``'close_entry == ENTRY_BITS'(entry)' stuck
at 0`` in the logic of ``u_slice1.g_bank[0].u_bank.u_miss.open``, which is
bank 2. The case covers all 16 records of every bank, so it does not rest on
the record that the hand copy assumed.

Not checked: the hand copies stand for the report's mutants only as far as
their texts name the change. Mutant 18's reasoning is not a proof, and the
monitor ran on seed 1 only.
