Clock gating
============

Release 1.4 puts the register banks that hold their value for most of the
workload behind clock gates, by the rule of the specification's chapter Power
and clocking. The register-bank table of release 1.3 chose the banks, the
design review of the plan (Design review, Clock-gating review) shaped the
enables, and the routed layouts decided which gates stay. On the workload at
SS the block's own power fell from 9.474 mW (run r11, the same RTL without the
new gates) to 7.270 mW (run r14), against the target of 8.5 mW.

Measured on release 1.3
-----------------------

The register banks of release 1.3 (commit ec10d1c), measured on its finished
layout: the final netlist of the ECO layout
(``build/eco/list_limit/final/rxe_engine.v``) and the sign-off run of
``signoff/rxe_engine_eco.toml`` from ec10d1c's clean-checkout ``make signoff``,
whose power table is the workload at SS (``power/instances.tsv``) with the
gate-level workload activity (``activity/activity.tcl``). A bank is the
flip-flops of one RTL register: the instance name without its bit indices and
its ``$_DFF...`` suffix; elements of a generate loop that are alike are one
row with a count. The clock of each flip-flop is traced from its CLK net back
through the clock tree's buffers to an ICG's GCLK (gated) or to the
``clk_core`` / ``clk_pb`` port. A flip-flop has a hold multiplexer when its D
comes (through buffers or inverters) from an AO, OA or MUX cell one of whose
inputs is the flip-flop's own output (QN, or QN through inverters); a
multiplexer built of NAND gates, or feedback deeper in the D cone, is not
counted.

The hold share is measured on the workload: an RTL run of the bench's
``+test=workload`` (``tests/cases``, ``+period_ns=1.25``; the RTL now in
``rtl/`` is release 1.3's, commit 6765fa0) with a second top module that dumps
every bank's variable. A bank holds in a cycle of its own clock domain when
none of the bits the netlist kept changes in it; the run has 40,613
``clk_core`` and 50,759 ``clk_pb`` cycles, reset included. For the 85
one-bit banks the changes agree with the QN toggle rates of the sign-off's
gate-level activity to within 2 %. Power is given in two columns:
*flop internal* is the flip-flops' whole internal power from the power table
(CLK and data pins together, 3.292 mW over the 11,294 flip-flops), and
*clock pin*, by which the table is sorted, is an estimate of the clock pin's
part alone: the Liberty CLK-pin internal energy (SEQ RVT/LVT SS, at a 40 ps
clock slew, the tables of both supply pins summed as the sign-off's power
tool does, the mean over the states of the ``when`` conditions) times the
CLK pin's toggle rate from the activity file, plus the CLK pin capacitance
charged at 0.63 V at that rate (2.902 + 0.602 mW over all flip-flops). A
gated flip-flop's CLK pin toggles at its GCLK's rate, so its clock-pin power
is what remains after its gate.

The table was made by

.. code-block:: text

   make register-banks BANKS_NETLIST=REL13/build/eco/list_limit/final/rxe_engine.v \
     BANKS_SIGNOFF=REL13/build/signoff/rxe_engine_eco

with REL13 the clean checkout of ec10d1c after its ``make signoff``. It writes
``build/register_banks/register_banks.rst`` and one CSV row per bank
(``register_banks.csv``, with the gates, cycle counts and both parts of the
clock-pin estimate), and took 14 s.

Register banks
~~~~~~~~~~~~~~

Hold % is the workload's share of cycles in which the bank holds (for a row of
several banks, over all of them, with their range in brackets). *Hold mux, no
gate* counts the row's flip-flops that have a hold multiplexer and no clock
gate.

================  ============================  =====  =====  ==========  =================  =================  ================  ============
Unit              Register                      Width  Count  Gated                  Hold %  Hold mux, no gate  Flop internal mW  Clock pin mW
================  ============================  =====  =====  ==========  =================  =================  ================  ============
u_capture         u_capture.refs                  510      1  no                       40.9                510             0.389         0.421
u_merge           u_merge.ep_cand                 384      1  no                       41.7                296             0.303         0.325
u_formatter       u_formatter.res_data            288      1  no                       99.9                 98             0.214         0.238
u_formatter       u_formatter.skid_data           288      1  no                      100.0                288             0.221         0.238
u_merge           u_merge.queue                   272      1  no                       46.0                149             0.201         0.225
u_list            u_list.queue_data               256      1  no                       64.2                179             0.188         0.212
u_merge           u_merge.closure_length          192      1  no                      100.0                  0             0.147         0.159
u_merge           u_merge.cam_valid               128      1  no                      100.0                128             0.098         0.106
u_merge           u_merge.bitmap                   96      1  no                       48.5                 96             0.074         0.079
u_capture         u_capture.free_index             72      1  no                       66.8                  0             0.056         0.060
u_decoder         u_decoder.config_data            71      1  no                       99.7                 71             0.054         0.059
u_capture         u_capture.g_lane[*].early       256      4  yes         97.7 (93.8-100.0)                  0             0.084         0.058
u_capture         u_capture.write_saves            64      1  no                       71.5                  0             0.050         0.053
u_list            u_list.forward_data              64      1  no                       48.5                 64             0.053         0.053
u_reader          u_reader.head_data               64      1  no                       98.4                 64             0.046         0.053
u_merge           u_merge.pending                  60      1  no                       29.3                  0             0.052         0.050
g_lane[*].u_lane  g_lane[*].u_lane.closure_reg     12      4  no          95.4 (88.4-100.0)                  9             0.036         0.040
u_decoder         u_decoder.queue_tag              48      1  no                       99.9                 48             0.036         0.040
u_merge           u_merge.tail                     48      1  no                       75.5                  3             0.038         0.040
g_lane[*].u_lane  g_lane[*].u_lane.ptr              8      4  no           49.2 (43.4-55.5)                 32             0.027         0.026
u_capture         u_capture.marked_ptr             32      1  no                       42.5                  0             0.027         0.026
u_decoder         u_decoder.queue_length           32      1  no                      100.0                 32             0.024         0.026
u_decoder         u_decoder.queue_offset           32      1  no                       99.9                 32             0.023         0.026
u_merge           u_merge.ep_lane_ptr              32      1  no                       42.5                 32             0.027         0.026
u_sequencer       u_sequencer.if_slot              32      1  no                       57.4                 31             0.028         0.026
u_sequencer       u_sequencer.ex_slot              31      1  no                       57.5                 29             0.027         0.026
u_merge           u_merge.walk_entry               29      1  no                      100.0                 29             0.022         0.024
g_lane[*].u_lane  g_lane[*].u_lane.offset_reg       7      4  no           96.3 (92.4-98.5)                 24             0.022         0.023
g_lane[*].u_lane  g_lane[*].u_lane.pc               7      4  no           48.7 (41.7-55.7)                 28             0.025         0.023
u_capture         u_capture.g_lane[*].stored      256      4  yes         99.4 (98.9-100.0)                  0             0.020         0.021
u_capture         u_capture.write_index            24      1  no                       74.9                  0             0.019         0.020
u_formatter       u_formatter.pending_tag          24      1  no                       99.9                 24             0.018         0.020
u_reader          u_reader.tag                     24      1  no                       99.9                 23             0.018         0.020
u_sequencer       u_sequencer.tag                  24      1  no                       99.9                 24             0.018         0.020
u_list            u_list.queue_index               20      1  no                       76.5                 20             0.015         0.017
u_capture         u_capture.write_position         16      1  no                       84.6                  0             0.013         0.014
u_reader          u_reader.bytes_seen              17      1  no                       98.0                 17             0.013         0.014
u_capture         u_capture.write_islot            16      1  no                      100.0                  0             0.012         0.013
u_decoder         u_decoder.queue_status           16      1  no                      100.0                  6             0.012         0.013
u_decoder         u_decoder.rule_valid             16      1  no                      100.0                 15             0.012         0.013
other (148 rows)                                 5788    485  5128/5788                                    430             0.533         0.557
total                                           11294    543  7176/11294                                  2831             3.292         3.504
================  ============================  =====  =====  ==========  =================  =================  ================  ============

By unit
~~~~~~~

================  ==========  =============  ==========  =================  ================  ============  =================  =============
Unit              Flip-flops  Behind a gate  Coverage %  Hold mux, no gate  Flop internal mW  Clock pin mW  of which internal  of which load
================  ==========  =============  ==========  =================  ================  ============  =================  =============
u_merge                5,600          4,192        74.9                843             1.109         1.175              0.974          0.201
u_capture              2,874          2,048        71.3                516             0.744         0.764              0.633          0.131
u_formatter              620              0         0.0                429             0.467         0.513              0.424          0.088
u_list                   378              0         0.0                296             0.287         0.312              0.259          0.054
u_decoder                366            128        35.0                224             0.178         0.197              0.163          0.034
u_sequencer              322             96        29.8                205             0.178         0.188              0.156          0.032
u_reader                 212              0         0.0                185             0.156         0.175              0.145          0.030
g_lane[*].u_lane         160              0         0.0                117             0.129         0.132              0.110          0.023
u_fifo                   756            712        94.2                 16             0.038         0.042              0.035          0.007
u_rst_fifo_write           2              0         0.0                  0             0.002         0.002              0.002          0.000
u_rst_core                 2              0         0.0                  0             0.002         0.002              0.001          0.000
u_rst_pb_core              2              0         0.0                  0             0.002         0.002              0.001          0.000
total                 11,294          7,176        63.5              2,831             3.292         3.504              2.902          0.602
================  ==========  =============  ==========  =================  ================  ============  =================  =============

Coverage
~~~~~~~~

- 7,176 of the 11,294 flip-flops are behind a clock gate (the 322 ICGs of
  ``rxe_clock_gate``): coverage 63.5 %. The gated banks are the capture
  lanes' ``early`` and ``stored`` words, the merge's epsilon entries
  (``g_pair[*].stored``, ``g_table[*].stored``), ``u_merge.live``, the
  replay bytes, the FIFO words, the sequencer's ``map_bits`` and the
  decoder's rule entries.
- 2,831 flip-flops have a hold multiplexer and no gate.
- The ungated banks carry 3.42 of the 3.50 mW of the clock-pin estimate. The
  largest are ``u_capture.refs`` (510 bits, holds in 40.9 % of cycles),
  ``u_merge.ep_cand`` (384, 41.7 %), the formatter's ``res_data`` and
  ``skid_data`` (288 each, holding in 99.9 % and 100.0 % of cycles),
  ``u_merge.queue`` (272, 46.0 %) and ``u_list.queue_data`` (256, 64.2 %).
- ``u_formatter.skid_data`` does not change once in the workload run, and
  ``res_data`` changes in 0.1 % of its cycles; both have no gate.

What the table does not measure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock-pin estimate uses one clock slew (40 ps) for every pin, not each
  pin's slew from timing, and weighs the ``when`` states of the CLK tables
  alike; the table is flat enough (0.39 to 0.43 fJ from 5 to 320 ps) that
  this moves the figures by a few per cent at most.
- The power of the clock tree's buffers, the ICGs and the clock wires is not
  in the clock-pin column; only the CLK pin's own capacitance is.
- The hold multiplexer count takes only an AO, OA or MUX cell that drives D
  and reads the flip-flop's own output through buffers and inverters; a hold
  built of NAND gates or one deeper in the D cone is not counted, so 2,831 is
  a lower bound.

The change
----------

The rule, the gate table and the registers left ungated are in Power and
clocking. Each gate's enable is the OR of its register's write branches in the
RTL of 6765fa0, and the register's hold branch is gone. 44 gates were added,
366 in all.

====================  =====  ==========  ==================================================
Unit                  Gates  Flip-flops  Registers
====================  =====  ==========  ==================================================
window reader         7      204         head beat and mask, candidate fields, issue and
                                         verdict status, byte count, time-out count
descriptor decoder    4      232         configuration word, rule valid bits, two queue
                                         entries
sequencer             8      190         window fields, status, bytes taken, next byte,
                                         step byte and index, IF and EX slots, match pointer
step lanes            4      52          closure registers
thread list           5      294         four word-queue entries, list totals
ordered merge         8      505         closure lengths, CAM, tail words, walk entry, walk
                                         start, chunk fields, done and empty flags
capture unit          5      136         write fields of each bank, write position
result formatter      3      616         output register, skid buffer, pending request
total                 44     2,229
====================  =====  ==========  ==================================================

The flip-flops are counted behind each gate in the final layout of run r13
(``make gate-slack``). Synthesis of the change gave 77,118 cells against
81,113 for the same tree without it, since the hold multiplexers went away.

The bench gives the same cycle count and ratios as before (40,251 cycles,
``step_cost_ratio`` 1.0211, ``step_cost_ratio_backref`` 1.211). The lockstep
check (``make lockstep``) runs the bench's twelve runs with the RTL of
6765fa0 beside the new RTL and compares every register in every cycle after
reset. Of the 575 registers, 41 elements may differ. Each is a gated register
that keeps its last write, or that is still x on the base side before its
first write, in cycles where no reader takes it, or one that samples such a
value without using it (``tests/cases/lockstep_stale.txt`` gives each reason).
All twelve runs pass. A copy of the base RTL with one write branch of the
formatter's pending pointer dropped passes the bench but fails the check.

Runs
----

The layout settings are release 1.2's except where a row says otherwise. The
flow figures are its final report, the sign-off figures the sign-off's
``slack`` and ``power``.

=====  ===========================  =====  =========  ===============  ================  ========  ==========
Run    Change                       Gates  Synthesis  Flow setup SS /  Sign-off setup    Hold      Block
                                           cells      hold FF (ps)     SS / hold FF      buffers   power mW
=====  ===========================  =====  =========  ===============  ================  ========  ==========
r11    the folded RTL, no new gate  322    81,113     +24.5 / +6.8     +32.1 / +6.0      381       9.474
r12    44 new gates and the step    367    76,921     +24.5 / +6.2     +35.8 / +6.3      480       7.445
       fields' gate
r13    the step fields' gate out    366    77,118     +24.5 / +6.5     +32.8 / **+4.0**  610       7.270
r14    hold margin of the repair    366    77,118     +24.5 / +8.1     +32.8 / +6.6      614       7.270
       after routing 6 to 8 ps
=====  ===========================  =====  =========  ===============  ================  ========  ==========

Run r11 is the fresh spin of the folded RTL with no other change, the
baseline of this record. Its sign-off ran only ``slack``, ``clocks`` and
``power``, and run r12's only ``slack`` and ``power``. Runs r13 and r14 ran
the whole sign-off and the own checks (``make signoff``).

In run r12 the flow's report of the gates' enables (``make gate-slack``) gave
the merge's step fields' gate +24.6 ps, under the rule's +25 ps, and it was
taken out before the sign-off's figure was read (see Enable timing). Run r13
then missed the hold guard: the sign-off read +4.0 ps at FF, from the
decoder's configuration word, now gated, into the program copies' write data,
where the flow's extracted layout had read +6.5 ps. On the sign-off's
parasitics the flow's own timer read +4.1 ps there (``make timing-gap``), so
the gap is the extraction's. Run r14 repairs hold after routing to 8 ps, the
5 ps of the guard and the 2.5 ps of that gap, and added four hold buffers.

Enable timing
-------------

The tightest enables of the new gates in the final layout of run r13, by the
flow's timing on its own parasitics (``make gate-slack``), which reads below
the sign-off's (see Flow and sign-off timing). *Lead* is how far the gate's
clock pin is ahead of the mean of its flip-flops' clock pins, and *distance*
how far the gate stands from the mean place of its flip-flops.

==========================================  ==========  =========  ========  =========
Gate                                        Flip-flops  Setup SS   Lead      Distance
                                                        (ps)       (ps)      (um)
==========================================  ==========  =========  ========  =========
``u_list.g_queue[2].u_entry_gate``          70          +24.8      102.0     1.3
``u_capture.u_write_position_gate``         16          +25.1      110.5     7.1
``u_capture.g_write[1].u_write_gate``       30          +25.9      104.6     21.6
``u_list.g_queue[1].u_entry_gate``          70          +27.8      102.1     1.4
``u_reader.u_verdict_gate``                 8           +31.0      67.4      1.0
``u_sequencer.u_slot_gate``                 62          +31.0      111.4     1.9
``u_list.g_queue[0].u_entry_gate``          70          +31.1      102.4     1.6
``u_list.g_queue[3].u_entry_gate``          70          +31.3      102.3     1.5
``u_sequencer.u_step_value_gate``           8           +36.7      67.9      1.1
``u_sequencer.u_match_gate``                8           +38.0      68.0      1.2
==========================================  ==========  =========  ========  =========

The other 34 new gates have +40.4 ps or more. The release 1.3 gates keep
their figures of run r11 within a few ps (the tightest, an epsilon pair entry,
+25.8 ps in run r13). The word-queue entries' enables come from the merge's
packing decision, and moved by up to 6 ps between runs r12 and r13 with the
same RTL but one gate. Every gate stands within 5.3 um of its flip-flops' mean
place except six: the formatter's three (20.9 to 49.4 um) and three of the
capture unit's write gates (7.1 to 21.6 um). The formatter's output register
and skid buffer spread over 200 um in x (54 to 259 um) and 66 um in y, and
their gates stand inside that spread, 36 and 49 um from its
mean. Their enables keep +88.3 ps, and they lead their flip-flops by about
175 ps, where a gate of fewer flip-flops leads by 60 to 120 ps.

Power by group
--------------

The sign-off's power table on the workload at SS, summed by cell group
(``make breakdown``'s grouping), before and after the gates.

============  ===============  ===============  ========
Group         Run r11, mW      Run r14, mW      Change
============  ===============  ===============  ========
registers     3.383            1.928            -1.455
clock tree    2.382            1.924            -0.458
hold buffers  0.005            0.012            +0.007
other logic   3.705            3.407            -0.298
block         9.474            7.270            -2.204
============  ===============  ===============  ========

Leakage is in each group. The block's own leakage is 0.350 mW in run r14
(0.352 mW in run r11), since the leakage stage moved the logic off the low
threshold voltage as before. The registers' internal power fell from 3.287
to 1.832 mW. The clock tree lost a quarter of its switching power, from the
leaf nets behind the new gates, and gained 40 cells (1,392 against 1,352).
The other logic lost the hold multiplexers, about 1,500 of them by the
table's count, and drew 0.30 mW less.

Guards
------

Release 1.3's figures are those of its clean-checkout sign-off of the ECO
configuration. Run r14's come from ``make signoff`` on its layout.

=======================================  ================  ================  ===============
Figure                                   Guard             Release 1.3       Run r14
=======================================  ================  ================  ===============
block power without macros, workload,    8.5 mW            9.453 mW          7.270 mW
SS
setup slack, SS                          +25 ps            +31.6 ps          +32.8 ps
setup slack TT / FF / shift at SS        TNS 0             +263.3 / +385.3   +274.3 / +384.7
                                                           / +651.7 ps       / +667.9 ps
hold slack, FF                           +5 ps             +6.2 ps           +6.6 ps
``clk_core`` insertion, SS               350 ps            274.4 ps          272.9 ps
``clk_core`` skew, SS                    80 ps             30.7 ps           46.4 ps
hold buffers                             2,300             441               614
cell area                                under 12,964 um2  12,654.6 um2      12,324.5 um2
drop VDD / VSS, SS                       2.5%              1.56 / 1.57%      1.54 / 1.56%
scan chains                              within 10%        1,408 to 1,412    1,409 to 1,410
lines and branches covered               98.4 / 96.3%      98.4 / 96.3%      98.5 / 96.4%
mutants caught, all and control          96.7 / 100%       96.7 / 100%       96.7 / 100%
=======================================  ================  ================  ===============

Electrical limits, DRC, LVS and routing passed, the four-state runs of the RTL
and of the netlist passed, and the shift simulation went through all eight
chains. The kit has no antenna rules, so the sign-off's ``antenna`` check
judged nothing. The skew rose from 30.7 to 46.4 ps, between the branches
behind the new gates and the free ones. It stays under the clock check's
80 ps, but is further from the Timing chapter's target of 30 ps.

Register banks after the change
-------------------------------

``make signoff`` runs the register-bank table and the gating rule on the final
layout once its sign-off has written the power table. On run r14:

- 9,405 of the 11,295 flip-flops are behind one of 366 gates, a coverage of
  83.3% (63.5% in release 1.3).
- 1,361 flip-flops have a hold multiplexer and no gate (2,831).
- The flip-flops' internal power is 1.832 mW (3.292 mW), and the clock-pin
  estimate 1.876 mW (3.504 mW).
- ``make gating-rule`` passed: 378 banks of 8 bits or more hold in half of
  the cycles, each is gated or matches one of the 12 names left ungated, and
  the netlist's 366 gates are the chapter's.

The largest ungated banks are those under the rule's half: the capture
references (510 bits, holding in 40.9% of cycles), the EP candidates (384,
41.7%), the survivor queue (272, 46.0%), the next-list bitmap (96, 48.5%) and
the list's forward word (64, 48.5%). Their clock pins draw about 1.1 mW.

Flow and sign-off timing
------------------------

The flow's final report and the sign-off's timing of run r14 at their worst,
with ``make timing-gap`` taking the flow's timer to the sign-off's parasitics
and then to single-input timing:

==========================================  ================  ===============
Timing                                      Setup, SS         Hold, FF
==========================================  ================  ===============
flow, its own parasitics                    +24.5 ps          +8.1 ps
flow's timer, the sign-off's parasitics     +30.7 ps          +6.6 ps
the same, a gate's inputs one at a time     +32.7 ps          +6.6 ps
sign-off                                    +32.8 ps          +6.6 ps
==========================================  ================  ===============

Setup differs by 8.3 ps. 6.2 ps of it is the extraction: the layout tool's
own extraction gives the nets more delay than the OpenROAD extraction that the
sign-off runs, as the tool notes found on a ``desc_ready`` path (Tools,
Notes). 2.0 ps is the layout tool's timing of a gate's inputs that carry one
net as switching together, which the sign-off times one at a time. What is left
is 0.1 ps. Hold differs by 1.5 ps, all from the extraction, and at the
program copies' write data the flow's own parasitics read 2.5 ps above the
sign-off (run r13). The repair margins after routing keep these gaps: setup
25 ps against the guard's 25 ps, since the flow reads below the sign-off, and
hold 8 ps against the guard's 5 ps. On run r12 the same steps gave +24.5,
+30.0 and +35.6 ps of setup against the sign-off's +35.8 ps.

What failed or went unchecked
-----------------------------

- Run r13 missed the hold guard (+4.0 ps at FF), and run r14 mended it with
  the repair margin (above).
- The step fields' gate was taken out on the flow's figure of +24.6 ps,
  before the sign-off's timing was read, which reads about 8 ps higher. It
  would save about 0.02 mW.
- The gate set was judged on one placement a run; the word-queue entries'
  enables moved by up to 6 ps between runs r12 and r13.
- The skew of ``clk_core`` rose to 46.4 ps at SS, over the Timing chapter's
  target of 30 ps (release 1.3 was at 30.7 ps).
- The lockstep check lists 41 register elements that may differ from the RTL
  of 6765fa0, each with the reason that no reader takes the difference. The
  check compares from the first edge after reset, so the power-up cycles are
  not compared.
- No assertion checks the gated clocks for x; the four-state runs of the RTL
  and the netlist stand in.
- The ``scan_en`` path to the gates' test enables is not timed, since both
  modes hold it by case analysis.
