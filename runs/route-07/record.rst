route-07: a clean make signoff of commit 59e58b5, stopped in the repair stage
===============================================================================

What was run
------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 59e58b5 (the flow of ba4b722, whose later
commits change documents and the pending list only), with ``build/`` a link to an empty folder under
``/var/cache``. It ran on the same machine as route-06's sign-off and its own checks, so its stage times
are longer than a machine of its own would give.

==================  ==========  ==============================================================
stage               time        result
==================  ==========  ==============================================================
synthesis           101 s       80,647 cells
global placement    891 s
clock tree          241 + 136 s
global route        946 s       no antenna violation on the global route after its repair
detailed route      2,947 s     no violation left at iteration 16; 89 nets over an antenna rule
repair              stopped     the session ended during the extraction before the repair
==================  ==========  ==============================================================

The router's violations by iteration were 59,679, 31,597, 29,019, 4,315, 857 and so on to 0 at the
16th, the same sequence as route-06's. The databases are the same to the bit as route-06's, which
were built from route-05's tree by the committed scripts run by hand::

    f7fecf32bc6bc7e24373f6ac8a1c873b  route05/flow/7_cts.odb
    f7fecf32bc6bc7e24373f6ac8a1c873b  route06/flow/7_cts.odb
    f7fecf32bc6bc7e24373f6ac8a1c873b  route07/flow/7_cts.odb
    04fd31ee3ce60539d48130155fa498e4  route06/flow/8_global_route.odb
    04fd31ee3ce60539d48130155fa498e4  route07/flow/8_global_route.odb
    aa42f0e5290ad817205701ab9c5b9b5e  route06/flow/9_detail_route.odb
    aa42f0e5290ad817205701ab9c5b9b5e  route07/flow/9_detail_route.odb

So the flow repeats exactly at its pinned thread counts, and route-06's figures up to the detailed
route are those of a clean ``make signoff``.

Use as a base for the repair stage
----------------------------------

Its detailed route served to try the repair stage's buffers beside SRAM pins, each time in a copy of
its build folder with the stamps of the earlier stages unchanged, so that make ran the repair stage and
what follows it:

* Commit d8df6ba puts a ``buf_4`` beside every SRAM input whose net breaks an antenna rule at the pin
  on the detailed route (15 of the 89 nets), and beside ``u_engine.u_bank1.u_sram/dout1[20]``, whose
  extracted load was 27.46 fF against 27.56 fF. The timing repair then went from -0.263 ns to
  +0.151 ns as before. But the reroute of the edited cells' neighbours gave other SRAM inputs new
  met3 and met4 runs: 83 nets broke a rule after that route, three of them at SRAM inputs, and after
  the first round of diodes 14 were left, four at SRAM inputs (``u_bin_unit.u_spectra.u_sram/din0[22]``
  at a side-area ratio of 15,744 on met4, where diodes allow at most 11,600). That trial was stopped.
* Commit 9d5b25d lets each antenna round put such buffers too. Its results are in route-08's record,
  whose clean run has the same databases up to the detailed route.
