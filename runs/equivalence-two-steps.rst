=====================
equivalence-two-steps
=====================

The placed netlist, with its scan flops stitched and the scan outputs taken
off, was first proved against the RTL in one step. Two runs gave no answer:

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
    used up its share at 611 s; no-proof no relation between the registers was found
    diagnosis: registers without partner (none found): golden _6442_[0], ...

The checker found no partners for the registers of the reference that hold
array bits, which the reference names by number, and it had to search for the
rest. The proof was split in two steps: the RTL against the synthesized
netlist, with the hints of that synthesis, and the synthesized netlist against
the placed one, whose registers keep their names through the scan swap.

The RTL step then passed in under 15 s, until a change of the ingress parser,
after which it ran out at 490 s twice. The first of these had a second fault:
the RTL changed between synthesis and the writing of the reference. Synthesis
now writes the reference itself from the sources that it read, and it reads
arrays as registers, so that array bits pair by name. The RTL step then passed
again.

====================================== ============== ===== ==========
Job                                    Verdict        Exit  Wall time
====================================== ============== ===== ==========
placed netlist against RTL             INCONCLUSIVE   2     611 s
RTL step, arrays as words              INCONCLUSIVE   2     490 s
RTL step, arrays as registers          EQUIVALENT     0     under 15 s
layout step                            EQUIVALENT     0     under 10 s
====================================== ============== ===== ==========

Both steps hold ``scan_en`` low and start from a reset of both domains, with
``control_rule: off``, so glitches on clocks and resets are not looked for.
The scan shift mode is not covered by this proof.
