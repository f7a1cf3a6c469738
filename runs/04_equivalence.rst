.. ============================================================================
.. 04_equivalence.rst     Equivalence of the placed netlist with the RTL
.. ============================================================================

==================================================
Run 04: equivalence of the placed netlist with RTL
==================================================

CI is meant to prove the last netlist of the flow through placement equal to
the RTL (``make equiv``). No attempt concluded, so the step is left out of
``make ci`` and stays an open item. The attempts are given in the following
table; each job held ``scan_en`` and ``test_mode`` at 0, dropped the scan
outputs and ran on the placed netlist of the committed RTL unless noted.

==== ====================================================== ===================================================
Try  Job                                                    Outcome
==== ====================================================== ===================================================
1    Registers free, no reset named (scratch build)         Undecided: no relation between the registers; the
                                                            checker asked for the reset
2    Both resets named, 1,800 s                             Undecided, budget spent; 14,416 registers in the
                                                            reference against 14,356 in the netlist
3    As 2, synthesis stages as hints                        Hints not read: the stages name the SRAMs, which
                                                            the job declared only as boxes
4    As 3, SRAMs from their Liberty views                   Undecided, budget spent, no register relation
5    As 4, synthesized netlist in place of the placed one   Undecided, budget spent
6    As 4, registers paired by name                         Undecided: 23,878 registers without a partner,
                                                            the reference naming array bits by generated names
7    As 4, registers without reset free after it            Undecided, no register relation at 1,607 s
8    As 6, cloned gates allowed                             Undecided: registers without a partner, as in 6
==== ====================================================== ===================================================

The register names are the likely cause: the reference writes the bits of
unpacked arrays (the context table, the retry queue, the lane's block copy)
under generated names, so neither pairing by name nor the hints relate them
to the netlist's flip-flops, and a free search over some 14,000 registers
does not finish. Not tried for lack of time: synthesis and reference with
``-arrays bits`` on both sides, and a proof in two steps (RTL against the
synthesized netlist, then the synthesized against the placed netlist).

The sign-off run of layout run 03 C compared its routed netlist instead:
``equiv`` (routed against synthesized netlist) passed in full, and ``rtl``
(routed netlist against the RTL) passed with 592 of 43,556 compare points
resting on 20,000 random cycles rather than a proof.
