==========================
Clock and reset crossings
==========================

The top has three asynchronous clocks: the core clock ``clk`` (1.2 GHz), the
fabric clock ``hclk`` (500 MHz) and ``tck`` (50 MHz). Every crossing between
them sits in the west-end control block ``u_ctrl``, where the AHB-Lite slave
and the TAP meet the core-side registers and the BIST sequencer. The slices
run on ``clk`` alone and take their reset from a core-clock register of the
top, so a slice has no crossing of its own.

We pass single levels through two-flop synchronizers (``opc_sync``) and move
words by holding them steady beside a synchronized level. The sign-off
crossing check finds each crossing in the routed netlist of every mode and
matches it against the entries in the top's crossings file of the sign-off
configuration, which give the scheme and the reason.

Crossings
=========

Register names are those of the final netlist, below ``u_ctrl``.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 14 22

   * - From
     - To
     - Clocks
     - Scheme
     - Why it is safe
   * - ``u_ahb.req``
     - ``u_csr.u_sync``
     - hclk to clk
     - synchronizer, 2 stages
     - Request level, held until the acknowledge comes back. A request cut
       by a fabric reset is held until the echo shows that the core saw it.
   * - ``u_csr.ack``
     - ``u_ahb.u_sync``
     - clk to hclk
     - synchronizer, 2 stages
     - Acknowledge level, held until the request falls
   * - ``u_csr.req_seen``
     - ``u_ahb.u_sync``
     - clk to hclk
     - synchronizer, 2 stages
     - The core's echo of the request level. The slave sends no request
       until both the echo and the acknowledge are low.
   * - ``u_ahb.req_index``, ``req_write``, ``req_wdata``
     - ``u_csr`` decode, answer and table command registers
     - hclk to clk
     - qualified
     - Loaded with the request and held until the acknowledge and the echo
       have fallen. Sampled only while the synchronized request is high and
       unanswered.
   * - ``u_csr.resp_err``, ``resp_rdata``
     - ``u_ahb.state``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - clk to hclk
     - qualified
     - Loaded no later than the edge that raises the acknowledge, held while
       it is high, and sampled in ``WAIT_CORE`` on the synchronized
       acknowledge
   * - ``u_tap.start_req``
     - ``u_bist.u_sync``
     - tck to clk
     - synchronizer, 2 stages
     - BIST start level, held until its echo comes back
   * - ``u_bist.tap_echo``
     - ``u_tap.u_sync``
     - clk to tck
     - synchronizer, 2 stages
     - Echo of the synchronized start level
   * - ``u_csr.core_up``, ``u_tbl.tbl_valid``, ``u_bist.done``
     - ``u_ahb.u_sync``, ``u_tap.u_sync``
     - clk to hclk, tck
     - synchronizer, 2 stages
     - Status levels that stay put for many cycles between changes
   * - BIST busy (``u_bist.bist_hold``)
     - ``u_ahb.u_sync``, ``u_tap.u_sync``
     - clk to hclk, tck
     - synchronizer, 2 stages
     - A flop, set when a run leaves idle and cleared when it returns
   * - ``u_bist.pass``
     - ``u_ahb.ahb_hrdata`` (``STATUS``)
     - clk to hclk
     - qualified
     - Written at the edge that sets done, held until the next start, and
       masked with the synchronized done
   * - ``u_bist.fail`` (72 bits)
     - ``u_tap.dr_shift`` (``BIST_STATUS``)
     - clk to tck
     - qualified
     - Collected one edge before done rises, held until the next run
       collects, and masked with the synchronized done

The masks on ``pass`` and ``fail`` work because the next run changes them
long after done falls. A BIST run takes about 3,400 core cycles, while done
clears both synchronizers within three ``tck`` edges (60 ns, or 72 core
cycles).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 36

   * - Reset
     - Reaches
     - Scheme
     - Why it is safe
   * - ``rst_n``
     - ``u_rst_sync.stage``
     - reset
     - Asserted at once and released two ``clk`` edges later. Nothing else
       sees the pin.
   * - ``trst_n``
     - ``u_ctrl.u_tap_rst_sync.stage``
     - reset
     - Asserted at once and released two ``tck`` edges later. Its output
       clears the TAP asynchronously.
   * - ``hresetn``
     - ``u_ctrl.u_fabric_rst_sync.stage``
     - reset
     - Asserted at once and released two ``hclk`` edges later
   * - ``hresetn``
     - ``u_ahb.state``, ``ahb_hreadyout``, ``ahb_hresp``
     - other
     - Cleared at once by the fall, so that a reset of one edge, at any
       moment, leaves the slave idle with ``ahb_hreadyout`` high. The
       release comes on an ``hclk`` edge and is timed.

The constraints time ``trst_n`` against ``tck`` with the other JTAG inputs,
so its entry names it to have it searched as an asynchronous input.

AHB releases ``hresetn`` synchronously to ``hclk``, so the constraints time
it as a ``fabric_clk`` input with the AHB-Lite budget of 1.0 ns, like the
bus's other inputs, which times its release at every flop that it clears
(recovery and removal). Its fall can come at any moment, so its entries
name it to have it searched as an asynchronous input. The slave's state
and response flops have no scan twin and stay off the chains.

Scan capture
============

In capture ``test_mode`` selects ``hresetn`` itself as the fabric reset,
because the synchronizer flops are not on a chain. The pin then reaches the
slave's flops directly (the state and response flops, the request and its
cut flag, the request word, ``ahb_hrdata`` and the ERROR record), 82
crossings in all. They have an entry of their own for the test modes, with
scheme other, since the tester drives ``hresetn`` like any other input and
holds it steady through shift and the capture pulses. Shift is not
searched, because it only moves the chains.

The BIST busy level
===================

``opc_bist_ctrl`` first drove ``active`` as ``state != IDLE``, a decode of
three state flops, straight into both status synchronizers. The encoding
changes two bits from ``HOLD`` to ``RUN`` and three from ``SETTLE`` to
``COLLECT``, so the decode could pulse low for a moment in mid-run and show a
running BIST as idle in ``STATUS`` or ``BIST_STATUS`` for one read. The
crossing check refused it as logic ahead of ``u_ahb.u_sync.stage[0][1]`` and
``u_tap.u_sync.stage[0][2]``. ``active`` now comes from the ``bist_hold``
flop, which is set when the state leaves ``IDLE`` and cleared when it
returns, so the behaviour is the same and the synchronizers see one flop.

What the check leaves out
=========================

The crossing check judges structure only. It does not show that a held word
is steady while it is sampled, that a pulse is wide enough, or how the
crossings behave when one side is reset. Those rest on the testbench's bus,
reset and BIST runs. The two entries with scheme other are taken on their
reasons alone.
