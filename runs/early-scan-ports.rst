================
early-scan-ports
================

The first early sign-off on the placed DEF failed its constraint check on the
scan ports:

::

    FAIL  sdc          19 of 21 items passed
          fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
          no [[timing.port]] gives input_ns
          fail output_delay/func: scan_out[0], ...: no [[timing.port]] gives output_ns

The functional constraints had given the scan ports 50% of the core period.
The specification's limits give scan ports a budget only in the scan shift
mode, so a delay on them in the functional mode is one that no limit covers.
False paths from ``scan_in`` and to ``scan_out`` in its place left 32
unconstrained endpoints in the router's own check, 16 scan inputs of the first
flops and 16 scan outputs.

The fix was to hold the scan ports in the functional mode instead. The chain
ends now reach ``scan_out`` through an AND2 gate that ``scan_en`` opens, so
with ``scan_en`` held low every scan output is constant, and ``scan_in`` is
held low by case analysis.

================ ========= ============ =========== ========
Run              lock      constrained  exceptions  sdc
================ ========= ============ =========== ========
before           pass      19 of 19     3 of 3      19 of 21
after            pass      19 of 19     3 of 3      21 of 21
================ ========= ============ =========== ========

The early run ends with SIGNOFF PARTIAL, its best verdict. The scan shift
mode is judged only on its constraints until the chains are simulated.
