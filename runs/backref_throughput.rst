Backreference throughput
========================

The RTL was frozen at commit 11d7ed0. It is reopened for one reason only: on
rules with backreferences the engine runs far slower than the cost formula of
the specification, which allows max(ceil(T/4), 6) cycles for a byte with T
live threads at four lanes and makes no exception for backreferences.

Two parts of the ordered merge cause it, as the RTL and the core chapter of
the plan stood at the freeze:

- DP checks one live entry per cycle at most, and each waits two cycles at the
  head of the survivor queue for its registered lookup in the live-pair table.
  Every thread at a backreference-live address therefore costs two to three
  cycles in DP, where the formula gives it a quarter of a cycle.
- EP spends three more cycles (select, compare, evaluate) on every chunk that
  holds a ``BACKREF`` thread's first chunk or a backreference entry.

Unanchored rules such as ``(\w+) \1`` over text keep tens of threads at live
addresses on every byte, so such windows run several times slower than the
formula. The workload of the step cost ratio has no such threads, so its
figure did not show it, and one backreference window of the bench already ran
within about 1% of the 12,000-cycle watchdog.

Nothing else in the RTL changes with this reopening.
