=======================
Release 1.1 function
=======================

1. Cause and fix
================

At LANES = 2 release 1.0 took the lane from hash bit 0 and the set from bits
9 to 2, so bit 1 was unused and a master's sequenceIds n and n + 2 met in one
lane set. Sync n + 2 then replaced the entry of Sync n before a lagging
port's copy of n reached it. The full-load workload did not show this because
its key planner skipped every sequenceId whose lane set was live. Release 1.1
takes the set as {h[9] ^ h[1], h[8:2]} (section 2.4 of the specification).

The RTL change was already a patch. The model, the case generator, the
testbench and the cases follow it in three more patches on the copy. The
model has one set function, with the release as a parameter. The planner and
the generator's order checks take the lane set of both releases from it, so
every case runs on both RTLs. The testbench's set of a key and its burst key
choice mirror the model at release 1.1. The bench reads its cases from the
folder that ``+cases`` names, because sign-off runs every bench from the
project root, and the ECO's design file points it at the patched copy. The
pairing run plays two new cases. In ``lagging_port`` one master sends 24
consecutive sequenceIds at line rate to all four ports, port 1 is five Sync
intervals late, and residence streams watch port 1 and port 2 behind it. In
``lagging_follow_up`` only port 1's Follow_Ups are late. The cases grew from
2,979,439 to 3,138,885 bytes, under the 4 MiB limit, and the bench keeps its
eleven runs.

The Murphi models do not assume the set mapping. The lane model maps three
abstract keys onto two sets, and the pairing model holds a single set, so
neither was changed.

2. Checks seen to fail
======================

The generator's order check under release 1.1 rejects the committed
workload. With the planner held to the release 1.0 lane sets, the generator
rebuilds the committed frames exactly and then stops:

::

  CaseError: workload: order of events at cycles 2019 and 2044 in one lane set of release 1.1 depends on timing

One such pair is the Delay_Req of domain 1, sequenceId 17 (hash 0x25F), and
the one-step Sync of another source, domain 1, sequenceId 42 (hash 0x05D).
Both are in lane 1, in sets 0x97 and 0x17 under release 1.0 but both in set
0x17 under release 1.1, and their estimated grants overlap (cycles 835 to 881
and 854 to 873). The committed workload on the release 1.1 RTL, with the
patched bench in the simulator, ends in ``BENCH FAIL 51 errors in workload``.

The patched model self-test fails two of its thirteen tests when the release
1.1 set function is replaced by the release 1.0 one in a scratch copy
(``test_sequence_ids_of_one_source_meet_far_apart`` and
``test_set_of_known_keys_in_each_release``).

Sign-off's bench check was run once with one expected word of the copy's
workload case changed (0x258 to 0x25F). It failed the workload run with
``got 0000000000000258, expected 000000000000025f``, which shows that the
bench plays the patched cases. The copy was then rebuilt from the patches.

3. Release 1.0 RTL
==================

``make eco_bench_release10`` at commit 8f1393d ran the patched bench and cases
on the unpatched RTL in the simulator, every run of the ECO's design file.
Nine runs passed and two failed, with the lines below (three a case).

::

  release 1.0 pairing: FAIL
  ERROR at 40125.370 ns: lagging_port stream 0 word 0: got 0000000000000000, expected 0000000000000018
  ERROR at 40125.370 ns: lagging_port stream 0 word 1: got 0000000000000000, expected 00000000000034bd
  ERROR at 40125.370 ns: lagging_port stream 0 word 3: got 0000000000000000, expected 0000000001781907
  ERROR at 44275.370 ns: lagging_follow_up stream 0 word 0: got 000000000000000c, expected 0000000000000018
  ERROR at 44275.370 ns: lagging_follow_up stream 0 word 1: got 00000000000013e1, expected 0000000000001f39
  ERROR at 44275.370 ns: lagging_follow_up stream 0 word 3: got 0000000000b8330f, expected 0000000001576d83
  release 1.0 drops: FAIL
  ERROR at 6745.370 ns: burst evictions: got 0000000000000018, expected 0000000000000000
  ERROR at 6789.370 ns: burst unmatched: got 0000000000000060, expected 0000000000000000
  ERROR at 6811.370 ns: lane 0 dropped no result in the burst

In ``lagging_port`` all 24 residence results of port 1 and all 24 of port 2
are lost and no counter moves, as the model predicts for release 1.0 (120 of
168 results). In ``lagging_follow_up`` half of those residence results and
half of port 1's time errors are lost, and the lane counters show the 12
evictions and 12 unmatched Follow_Ups that the model predicts:

::

  ERROR at 45065.370 ns: lagging_follow_up lane counter 1 summed: got 000000000000000c, expected 0000000000000000
  ERROR at 45109.370 ns: lagging_follow_up lane counter 2 summed: got 000000000000000c, expected 0000000000000000

The drops run fails too. Its 48 burst keys come from one source with nearly
consecutive sequenceIds, each in a lane set of its own under release 1.1.
Under release 1.0 they meet in 24 pairs, so 24 waiting Syncs are evicted and
their 96 Follow_Ups are unmatched. The pairing run has 57 errors and the drops
run 12.

4. Release 1.1 RTL
==================

``make eco_function`` at commit 8f1393d applied the patches to the copy, and
in the copy the model self-test passed (13 tests) and the cases matched their
generator. Sign-off's checks on the ECO configuration gave the lines below.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 58 s
  PASS  bench        15 of 15 items passed, 122 s
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  mutants      2 of 2 items passed, 373 s

The workload run gave 1,350.4 M events/s with no event dropped. The mutants
check caught 30 of 30 drawn over all modules and 20 of 20 in control logic.
The same eleven runs on the patched RTL in the simulator, started by hand on
the copy of that commit, all passed.

5. Loss rate
============

``make eco_loss_rate`` at commit 8f1393d ran the model over full-load traffic
with consecutive sequenceIds for 1 to 16 sources and two lag bounds, in
1 min 46 s. Its table and the traffic it assumes stand in section 2.4 of the
specification. With four sources and ports lagging up to 64 slots, the lines
were these:

::

   lag sources release  evictions     silent  unmatched
    64       4     1.0       5015       8160       5122
    64       4     1.1       4560       3255       4575

6. Not run
==========

The gate-level runs, the layout checks and the rest of the sign-off run on
the ECO configuration belong to the layout ECO and were not run here. The
release 1.0 RTL was judged in the simulator only, not under sign-off's bench
check, because the ECO's design file names the patched RTL. The loss rate is
an estimate from the model under the traffic of section 2.4 of the
specification, and no RTL run measures it.
