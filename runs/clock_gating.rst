Clock gating
============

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

   make register-banks BANKS_NETLIST=/var/cache/rxe/rel13/build/eco/list_limit/final/rxe_engine.v \
     BANKS_SIGNOFF=/var/cache/rxe/rel13/build/signoff/rxe_engine_eco

which writes ``build/register_banks/register_banks.rst`` and one CSV row per
bank (``register_banks.csv``, with the gates, cycle counts and both parts of
the clock-pin estimate). It took 14 s.

Register banks
--------------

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
-------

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
--------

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

What is not measured
--------------------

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
