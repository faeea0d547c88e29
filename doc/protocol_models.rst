Sancerre-LPM protocol models
============================

The rebuild ordering protocol (the walker, its credits, the ordering windows, scrubs, the fence table, commits and the commit hold) is checked in two Murphi models before the window's RTL is written. The message model ``model/murphi/rebuild_messages.m`` treats every transfer as a message that may be delayed by any amount. The pipeline model ``model/murphi/pipeline.m`` runs the root stage, one partition level and the next-hop read cycle by cycle, with the stalls and bypasses given in "Sancerre-LPM interface" (sections Host stream, Scrubs, Fences and Ordering window) and nothing else. Both are checked exhaustively with Rumur at the smallest size at which requests collide.

Running the models
------------------

``make model`` calls ``model/murphi/run.sh``. The script needs the Debian package ``rumur`` and a C compiler, and fails when either is missing. It generates each verifier with ``rumur --threads 2 --deadlock-detection stuck``, compiles it with ``cc -std=gnu11 -O2 -mcx16`` and runs it under a limit of 600 s. Any model error, a compile failure or the time limit fails the script. Outputs and error traces are written to ``build/model/``.

.. list-table::
   :header-rows: 1

   * - command
     - action
   * - ``run.sh``
     - checks both models, fails on any error
   * - ``run.sh --planted NAME``
     - checks the model that holds the planted bug ``NAME``, and is expected to fail
   * - ``run.sh --planted-all``
     - checks every planted bug, and fails unless each one is found
   * - ``run.sh --list``
     - lists the planted bugs

A planted bug is selected by the constant ``PLANTED`` in a copy of the model. The environment variables ``MODEL_THREADS`` (default 2) and ``MODEL_TIME_LIMIT`` (default 600 s) override the thread count and the limit.

Sizes common to both models
---------------------------

Both models hold one subtree with two child arrays, so there are two node addresses, and the next-hop entry of each tree is tied to its array (two next-hop indexes). At any time one array is live and the other is free. A rebuild writes the free array and its next-hop entry with version *v*\ +1 and then commits the root word that points to it. The host may also rewrite a live node in place, which keeps the version and changes the data. Versions count mod 4, and the window depth is W = 2 with its one scrub entry. Every version is stored relative to the host's current version, so states that differ only by a rotation of all versions are stored once. This is exact because the protocol only compares versions and adds one to them.

The image starts loaded: root version 0 pointing at array 0, and array 1 and its next-hop entry holding version 3 (a freed tree).

The checks are the same in both models.

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - no lookup mixes versions
     - a lookup that reads its node without an uncorrectable error must find its root word's version, and its next-hop entry must carry the same version
   * - no write is undone
     - once no write to an address is pending, the node, next-hop entry and root word equal the host's last write (a stale scrub or a lost merge fails this)
   * - fences
     - a fence bit is set only after a lookup of the current version reported an uncorrectable node
   * - credits
     - in every state, walker credits + credits on the return path + writes on the bus + window occupancy = W
   * - unexpected messages
     - a write arriving at a full window, a credit that would take the walker above W, and a second root write at the root stage are errors
   * - deadlock
     - no state is without a successor, and from every state the walker can return to idle with every credit home (a Rumur ``liveness`` property)

Message model
-------------

Each arrow below is a separate step that the checker may take in any order, so every delay of every message is covered.

.. list-table::
   :header-rows: 1

   * - part
     - contents
   * - host and walker
     - node write to the free array, in-place write to the live array, next-hop write to the free index, commit of the free array, root rewrite that keeps the version; a node write needs a credit
   * - commit
     - waits until every credit is home and the next-hop queue is empty, sends the root write, and the root stage performs it in a later step: root word, fence version and fence bit in one step
   * - hold
     - after the root write the walker takes no beat until every lookup that read the old root has finished
   * - wr bus
     - in-order queue of up to W writes
   * - window
     - W entries, merge into an entry of the same address with an immediate credit, any entry written to its bank in any order, one credit back for each entry written
   * - scrub entry
     - dropped when busy or when the window holds the address, cancelled by a write arriving for its address, written to the bank in any step
   * - credit return
     - a counter that the walker collects in a later step
   * - next-hop queue
     - one write, performed in a later step
   * - root scrub entry
     - dropped when busy or cancelled, performed only when its version is the fence table's current version
   * - fence table
     - takes a request in a step of its own, or in the step of the commit, when it is compared with the version being written
   * - lookups
     - two lookups in flight: root read (with or without a single error), node read (none, single or uncorrectable), then decode with the scrub decision, fence request and next-hop read; a lookup stays until its fence request has reached the table

A bank write, from the window or the scrub entry, marks the scrub of every lookup that read the address and has not yet decoded as cancelled. A root write does the same for lookups that read the root and have not yet issued their root scrub, and clears the root scrub entry.

The message model leaves out the cycle timing, bank conflicts and bubbles, which are in the pipeline model, and BIST, resets, the host stream's headers, counters and the engine default route on an uncorrectable root word.

Pipeline model
--------------

The pipeline model advances one clock cycle per step. In each cycle it chooses the host beat, whether the root read of that cycle has a single error, the outcome of the level-5 read (none, single, uncorrectable) and whether the lookup about to read at level 5 reads the bank. Lookups are offered in every cycle (``lkp_valid`` high), so every slot that is not a bubble holds a lookup.

.. list-table:: Stages, for a lookup accepted in cycle c
   :header-rows: 1

   * - stage
     - cycle
     - work in the model
   * - I0
     - c+1
     - lookup or bubble
   * - R1
     - c+2
     - root address, or in a bubble the commit's root write (first) or the root scrub; the SRAM reads or writes at the end of the cycle
   * - R2
     - c+3
     - root read data in flight
   * - R3
     - c+4
     - decode, root scrub decision (into the root scrub entry at the end of the cycle)
   * - R4
     - c+5
     - root output register
   * - levels 2 to 4
     - c+6 to c+20
     - one stage in the model
   * - P0
     - c+21
     - level-5 input register
   * - P1
     - c+22
     - bank address, or a write when the lookup about to read reads another bank, reads nothing or is a bubble; the bank reads or writes at the end of the cycle
   * - P2
     - c+23
     - read data in flight
   * - P3
     - c+24
     - decode, scrub decision (into the scrub entry at the end of the cycle), fence request
   * - P4
     - c+25
     - output register, fence request at the fence table's input
   * - result bus
     - c+26
     - register
   * - N1
     - c+27
     - next-hop address, or in a bubble a queued next-hop write; the SRAM reads or writes at the end of the cycle
   * - F1
     - c+26
     - fence table's first request register, reads the subtree's version with a commit of the cycle applied
   * - F2
     - c+27
     - fence table's second request register, compares and sets the fence bit at the end of the cycle

A node write accepted from the host in cycle *k* is on the wr bus in *k*\ +1, in the window at the end of *k*\ +1, and can take the P1 slot from *k*\ +3. A credit returns one cycle after its entry leaves or its write merges, and reaches the walker's count one cycle later. A next-hop write is queued in *k*\ +1 and can take N1 from *k*\ +2. The top makes a bubble when a write waits anywhere (commit, root scrub, bus, window, scrub entry, next-hop queue) and no bubble entered I0 in the previous seven cycles. A commit waits until every credit is home, no credit is on the return path and no next-hop write is queued or in N1, and then takes the next bubble at R1. The commit writes the fence table's version and clears the fence bit at the same edge as the root word. A fence request in F2 is compared with the version read in F1, or with the version being written when a commit falls in the F2 cycle, so the commit wins unless the request carries the new version. Window entries take a free bank slot before the scrub entry, and the lower entry first. Two entries for one address never wait together, so this order changes nothing that is checked.

These abstractions keep the model to about five minutes:

* Levels 2 to 4 are cut to one stage, and the hold is shortened by the 14 cycles left out (18 cycles in the model for 32 in the design). They neither read nor write anything that is modelled, so every distance from the root write to a read or write at level 5 or at the next-hop table is kept. The distances from I0 to level 5 and to N1 are shorter, so fewer bubbles are in flight than in the design, which only lengthens waits.
* Both node addresses are in one bank and every lookup goes to the same destination. The free choice of whether the lookup about to read uses the bank covers lookups to other banks, fenced lookups and walks that ended above level 5. The fence bit itself does not steer lookups in the model.
* At most one erroneous word is in flight up to P4: a new error is read only when no lookup or scrub entry carries one. A fence request in F1 or F2 does not count, and the next request reaches F1 only after it has left F2.
* The hold ends after its 18 cycles or as soon as no lookup or fence request of the old version is left, whichever is first. The host may stay idle for any number of cycles, so this only adds behaviours to the fixed hold.
* The host queues one next-hop write per rebuild, and rewrites no root word in place (the message model covers that). The planted run ``commit_before_nexthop_write`` queues up to three writes of the same entry and reads no errors, which keeps it small.

Results
-------

Both models pass. Figures are from one ``model/murphi/run.sh`` run with two threads (6 min 46 s in all), each model's run including the deadlock and liveness checks.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - ``rebuild_messages``
     - 3,810,112
     - 120 s
     - pass
   * - ``pipeline``
     - 1,816,055
     - 266 s
     - pass

Each planted bug is found (``run.sh --planted-all``, 3 min 35 s in all). The states explored before the error vary from run to run, because two threads share the search.

.. list-table::
   :header-rows: 1

   * - model
     - planted bug
     - failing check
     - states
   * - message
     - ``merge_no_credit``: a merged write returns no credit
     - credits are conserved
     - 679
   * - message
     - ``scrub_not_cancelled``: neither a write's arrival nor a bank write cancels a scrub
     - no node write is undone
     - 6,054
   * - message
     - ``commit_no_nexthop_wait``: the commit does not wait for the next-hop queue
     - next-hop entry of another version
     - 66,366
   * - message
     - ``commit_no_credit_wait``: the commit does not wait for credits
     - node of another version
     - 11,323
   * - message
     - ``fence_stored_version``: a request in the commit step is compared with the stored version, and the set wins
     - fence marks a failure of the current version
     - 34,639
   * - message
     - ``no_hold``: the hold ends at once
     - node of another version
     - 294,219
   * - message
     - ``root_scrub_not_cancelled``: a root write cancels no root scrub, and only the version check is left
     - no root write is undone
     - 2,065
   * - pipeline
     - ``merge_into_retiring``: a write merges into the entry that takes the bank slot in the same cycle
     - no node write is undone
     - 525
   * - pipeline
     - ``scrub_cancel_misses_p2``: a bank write cancels the scrub decision in P3 and the scrub entry, but not the lookup in P2
     - no node write is undone
     - 108,150
   * - pipeline
     - ``commit_before_nexthop_write``: the commit does not wait for queued next-hop writes
     - lookup after a commit reads an unwritten next-hop entry
     - 18,616
   * - pipeline
     - ``hold_too_short``: a hold of 14 cycles
     - next-hop entry freed by a commit overwritten before an older lookup reads it
     - 228,323
   * - pipeline
     - ``root_scrub_cancel_misses_r2``: a root write cancels the root scrub entry and the decision in R3, but not the lookup in R2
     - root scrub from before a commit lands after it
     - 749,552
   * - pipeline
     - ``fence_set_wins_over_commit``: a request in F2 in the cycle of a commit is compared with the version read in F1, and the set wins
     - fence marks a failure of the current version
     - 258,555
   * - pipeline
     - ``fence_read_misses_commit``: F1 reads the stored version and ignores a commit in the same cycle
     - fence marks a failure of the current version
     - 194,977

Findings and decisions
----------------------

These results are rules of the specification. Each is also a bench case (see Counterexamples).

#. Every accepted write returns exactly one credit, a merged one at once. With W = 2 a merge and an entry written in the same cycle return two credits in one cycle, so ``wr_credit`` must carry 0 to 2.
#. A write that meets an entry of its address in the cycle in which that entry takes its bank slot takes a new entry. A merge into the leaving entry loses the write.
#. A bank write cancels the scrub of the lookups in P2 and P3 that read its address, and a scrub entry for the address. Cancelling P3 and the entry alone is not enough: the lookup in P2 read the old word one cycle before the write and would write it back.
#. At the root, the root write cancels the root scrub of the lookups in R2 and R3 and the root scrub entry. The version check (a root scrub of another version than the fence table's is dropped) does not replace this, because a root write that keeps the version (a root rewrite in place) leaves the version unchanged. The pipeline model checks the cancel rule without the version check, and it holds on its own. The version check may stay as a second guard.
#. The commit waits for every queued next-hop write. In the pipeline the commit's own bubble performs one queued write before any new lookup reads the table, so one or two waiting writes are always safe in the model. From three (more in the design, where more bubbles are in flight) a new lookup reads an entry that is not yet written. The rule is kept because the host may queue any number.
#. A fence request that the table acts on in the commit cycle is compared with the version being written, and the commit's clear must not lose to an earlier set in the same cycle. A root write that keeps the version clears the fence bit, and a request carrying that version in the same cycle or later sets it again, because the tree it reports on is still live. The first formulation of the fence check in the message model failed on exactly this case, and the rule above was taken as the intended behaviour, consistent with "Sancerre-LPM interface", Fences.
#. A fence request must take effect before the hold ends. The message model counts a lookup as finished only when its request is in the table. Otherwise, with versions mod 4, a request delayed past four commits could match a later version. The pipeline model applies the request as the RTL's fence table does. The request is at the table's input while its lookup is in P4, the table reads the subtree's version in F1 with a commit of that cycle applied, and it compares and sets the bit in F2, in the cycle of the lookup's next-hop read. The oldest lookup at a commit is in R2, so its request takes effect 24 cycles after the commit's root write in the design (10 in the model), inside the 32-cycle hold (18 in the model). The model passes with this timing, and the fence check holds with the commit's root write in the request's P4, F1 or F2 cycle. A commit in F1 must be applied to the version read there. The planted run ``fence_read_misses_commit`` leaves it out, and the request of the old tree then sets the fence bit of the new one in the cycle after the commit. Because the version read in F1 includes the commit of that cycle, F2 always sees the version that the table holds in its own cycle, so the message model's single step for the table describes the two registers exactly.
#. The hold protects old lookups from writes to the arrays and next-hop entries that the commit freed. Bubbles keep their order in the pipeline, so every bubble that carries a write after the commit is behind every old lookup. The danger comes from slots that old lookups free without a bubble (a lookup that reads another bank, or whose walk ended) and from bubbles inserted before the commit. The pipeline model passes with a hold of 15 cycles and fails with 14, where a next-hop write for the next rebuild takes a bubble ahead of the commit's and overwrites an entry that older lookups still read. The 32-cycle hold of the specification therefore has a margin of 17 cycles. The 15-cycle result comes from a copy of the model with ``PLANTED`` set to ``HOLD_TOO_SHORT`` and ``SHORT_HOLD`` set to 1 (2,015,873 states in 271 s, no error).
#. Scrubs need no hold. A scrub from an old lookup to a freed array is dropped or cancelled by the next rebuild's write in every order the models allow, by the window and cancel rules above.

Counterexamples
---------------

Each trace below is the shortest that the checker found for a protocol rule that was left out. Every one describes a test that a correct design must pass.

CE-1, merged write without a credit (message model, ``+test=window`` in the partition bench).
   With W credits home, the host sends two node writes to one live address, and the second arrives while the first still waits in the window. After both are written, the walker must hold W credits again. Without the merge credit it holds W - 1 and the next commit never starts.

CE-2, write merged into the leaving entry (pipeline, ``+test=window``).
   The pipeline is empty, so every bank slot is free. Node writes A then B to the same address arrive on consecutive cycles. A takes the bank slot in the cycle in which B arrives. B must take a new entry, and the address must end with B's data, with two credits returned in that cycle.

CE-3, scrub not cancelled for the lookup in P2 (pipeline, ``+test=scrub``).
   Address X holds a word with a single-bit error. Lookup L reads X, and the lookup right behind L reads another bank, so a waiting in-place write to X takes the bank slot in the next cycle, while L is in P2. L corrects the error in P3. Its scrub must be dropped, and X must end with the new data. Without the P2 cancel the scrub writes the old word back at the next free bank slot.

CE-4, scrub entry not cancelled by a write (message model, ``+test=scrub``).
   L reads live address X with a single error before an in-place write to X is written to the bank, and L's scrub enters the scrub entry after the write. The scrub must be dropped, and X must keep the new data.

CE-5, root scrub from before the commit (pipeline and message model, ``+test=rebuild``, DR-1 sweep).
   Lookup L to subtree s reads root[s], with a single-bit error, in the cycle before the commit's root write, which uses the bubble right behind L. L is in R2 during the root write and corrects the word in R3. Its root scrub must be dropped, so root[s] keeps the committed word. The same sweep must be run for a root rewrite that keeps the version (for example a new default index), where the version check cannot drop the scrub.

CE-6, fence request beside the commit (pipeline and message model, ``+test=rebuild``, DR-4 sweep).
   A lookup on the old tree of s reads an uncorrectable node, and the commit's root write to s falls in the cycle in which the fence table reads the version for its request (F1) or compares it (F2). After the request has taken effect the fence bit of s must be clear. The sweep is repeated with a root rewrite that keeps the version, where the fence bit must be set after the request.

CE-7, commit before queued next-hop writes (pipeline, ``+test=rebuild``, DR-3).
   With lookups back to back, the host writes the new node, then three next-hop writes to one unused index (three different values), then the commit. Every lookup accepted after the commit's root write must return the last of the three values.

CE-8, commit before node writes are home (message model, ``+test=rebuild``).
   The host writes the new node and commits at once. The first lookup after the commit must read the new node, never the old word of the free array.

CE-9, hold too short (pipeline and message model, ``+test=rebuild``).
   Commit a rebuild of s under back-to-back lookups and, at once, start the next rebuild of s, whose next-hop write reuses the index that the commit freed. Every lookup accepted before the commit must still return the old entry. The bench should run this with the write offered in the first cycle after the hold (``host_ready`` high again), and the same with a node write to the freed array and lookups that end their walk early, so that bank slots free up without bubbles.

What is not checked
-------------------

Neither model contains more than one subtree or more than one level, the bank decode of real addresses, counters, BIST, resets, the APB registers or the engine default route. The pipeline model has no root rewrite in place and, apart from its planted run, at most one queued next-hop write. The fence check is one-sided. A fence bit set without a failure of the current version fails it, but neither model checks that a request of the current version does set the bit. W = 2 is checked. W = 32 in the design is assumed to behave alike, because no rule depends on the depth except through the credit count. Liveness is checked with Rumur's ``liveness`` property (from every reachable state the idle state is reachable), which shows that nothing deadlocks, not that waits are short.
