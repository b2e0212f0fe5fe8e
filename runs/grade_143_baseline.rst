Release 1.2 layouts at 7.0 ns
=============================

Before any change for the 142.9 MHz grade, we judged the layouts of release 1.2
(run ``signoff_9``, commit ``28a9706``, the build folder that run left) by the
grade's configurations and by flat timing at both grades. This record is the
reason for every RTL and flow change of release 1.3.

What was run, at ``3789407``:

- ``signoff run signoff/rld_engine_143.toml --only timing`` (1.6 minutes) and
  the same for ``rld_slice_143`` (3.3 minutes), each with its own ``--out``.
  The slice read the engine's timing views of ``signoff_9``.
- ``make flat-timing`` into a scratch folder, both grades, with the new hold
  bar of 0.050 ns (17 s for the eight sessions).
- ``make engine-pin-check`` at both grades (8 s).
- Short timer sessions on the sign-off netlists and parasitics that list every
  endpoint below a slack bound, and every register clock pin by slew at the
  typical corner. They are not committed; their figures agree with the
  sign-off and flat lines quoted here.

Not run: the other sign-off groups, which do not depend on the period.

Verdict
-------

::

   rld_engine_143  FAIL  slack   setup/func/slow: -0.196 ns, u_sweep.a_last[0] to u_row_ctrl.credit[3]; 1 of 8228 endpoints miss
   rld_slice_143   FAIL  slack   min_period/func/slow: -0.19751 ns, u_engine0/clk; 4 of 4 endpoints miss
                   FAIL  clocks  slew/func/typ: 147.27 ps (at most 135), u_dispatch.capture_word[26]/CLK; 14 of 5628 pins over
   flat, 117       FAIL  func fast: hold_margin: worst 0.020 ns against 0.050 ns, 40 endpoints below
   flat, 143       FAIL  func slow: setup: worst -0.197 ns, 4 failing endpoints
                   FAIL  func fast: hold_margin: worst 0.020 ns against 0.050 ns, 40 endpoints below

The hold goal of 0.050 ns was not judged by sign-off here, since ``--only
timing`` leaves the goals out. The engine's fast hold is +0.0198 ns and the
slice's +0.0905 ns, so the engine would fail it.

Failing and tight endpoints by class
------------------------------------

Setup at the slow corner, 7.0 ns. Slack is the worst of its class.

========================== ============ ========== =============================================
Class                      Slack        Endpoints  Worst path
========================== ============ ========== =============================================
Inside an engine           -0.196 ns    1 (4 flat) sweep ``a_last`` to row controller ``credit``
Inside an engine, next     +0.212 ns    255        row controller ``g_marks`` to ``g_marks``
Bank read stage 1          +2.217 ns               engine 3 ``req_valid`` to crossbar queue gate
Bank read stage 2          +1.079 ns               crossbar ``head_valid`` to ``bank_wdata``
Bank read stage 3          +2.422 ns               crossbar ``bank_read[4]`` to bank 4 ``A_MEN``
Bank read stage 4          +0.549 ns               bank 4 ``A_DOUT[61]`` to ``read_data[317]``
Bank read stage 5          +1.583 ns               ``read_data`` to ``eng_rsp_data``, engine 2
Bank read stage 6          +3.966 ns               ``eng_rsp_valid[3]`` to engine 3 return gate
Top's own paths            +0.575 ns    125        merger queue entry to entry
Run input port             +0.744 ns    52         ``run_data`` to ``capture_word``
Run ready output           +1.386 ns    1          ``run_ready`` register to the port
Result ports               over +1.5 ns            none below 1.5 ns
Engine edges, worst budget +0.161 ns               ``close_req`` uses 4.389 of 4.55 ns
Engine edges, scan         +0.178 ns               ``scan_in[1]`` uses 4.372 of 4.55 ns
Engine reset, recovery     +0.614 ns               ``rst_n`` at 3.0 ns outside
========================== ============ ========== =============================================

Hold at the fast corner: the engine's run-buffer data inputs at +0.020 ns (20
endpoints of one engine below 0.07 ns, all ``u_run_queue.u_buffer.u_sram/A_DIN``,
and 40 flat endpoints below 0.050 ns). Every other endpoint has more than 0.07
ns in the engine, and the slice's worst is +0.090 ns. Shift mode has none
below 0.07 ns in the engine.

Clock pin slew at the typical corner: the slice's run capture registers, 14
pins behind two split copies of ``u_dispatch.u_capture_gate``, at 145.6 to
147.3 ps; each copy drives 7 registers and about 30 fF (20 fF of pins, 10 fF
of wire). The next are at 133.7 ps. The engine's worst is 124.6 ps.

Engine pins: no pin over at either grade or corner; the least input
transition margin is +0.0114 ns at ``u_engine1/disp_data[43]`` (slow).

Causes
------

**Engine credit.** The worst path is one cycle of the sweep followed by the
row controller's credit update::

   1.147  launch clock at u_sweep.a_last[0]
   0.582  clock to output
   1.634  column compare, a chain of eleven a221oi cells (2.13 to 3.76 ns)
   2.544  case select and segment_take into word_free (3.76 to 6.30 ns)
   1.412  credit - decoded_words + word_free, then the register's enable (6.30 to 7.71 ns)
   7.715  arrival; required 7.519 (0.250 uncertainty, 0.327 setup, +0.047 CRPR)

``word_free`` arrives last, yet it enters an add of three terms. The slice's
``min_period`` miss is the same path, carried in the engine's Liberty view.

**Stage 4.** The bank SRAM's clock to output is 6.42 ns (6.74 ns late), so the
stage lives on the banks' early branch (1.0 ns ahead of the top's registers).
It meets by +0.55 ns, as the plan's review expected, and stage 3 keeps
+2.42 ns.

**Hold.** The run buffer's clock branch is a line of inverters from the root,
which reaches the SRAM ahead of the registers that feed it. The flow's own
figure after routing was +0.077 ns, and sign-off's fast extraction reads
+0.020 ns, so a repair to the flow's 0.1 ns margin did not carry to sign-off.

**Clock slew.** The gate split estimates wire at 0.2 fF per um of the
registers' box, and sizes each copy to 30 fF, which reaches about 147 ps at
typical. The 150 ps limit allowed that; 135 ps does not.

**Port budgets at 7.0 ns.** Every engine edge keeps its budget. ``close_req``
and the engines' first scan inputs are tight (+0.16 and +0.18 ns), since the
top repaired them against 5.5 ns.
