==================================
Mutants: survivors and their tests
==================================

The sign-off's mutant check passed its bars from the first landing of the
benches, but left survivors. Each got a better test, except one, argued below.
The figures are those of ``make test`` at commit db16527.

=========  ==========================================  ====================================
Level      Survivor                                     Answer
=========  ==========================================  ====================================
carrier    ``write_data1[42]`` stuck at 0 (marker bit   Frames of odd length in the
           of the odd-symbol SRAM)                      ``modulations`` and ``switch`` vectors
top        ``ldpc_frame[5]`` stuck at 0                 ``skew`` run continues past aligned
                                                        frame 32
top        ``start_ack`` hold value stuck at 0          ``bist_reset``: request held over a
                                                        stopped ``tck``
top        ``stage2_valid`` never reset                 ``bist_reset``: test-mode reset pulse
                                                        between two clock edges
top        ``attempt`` stuck at 1 in the drop rule      ``overflow``: exact ``cw_overflow``
                                                        with the buffer full of codewords
carrier    ``cfg_run_port`` never reset                 None, see below
=========  ==========================================  ====================================

After these tests the carrier's draw catches 29 of 30 and 20 of 20 control
mutants, and the top's 30 of 30 and 20 of 20.

The remaining carrier mutant removes the reset of the port register of
``cfg_run``. The register samples its pin in every cycle, and the rest of the
partition is held in reset meanwhile, so the mutant differs only in the first
cycle after the reset synchronizer releases, and only if ``cfg_run`` was high at
that edge. In that cycle the FIFO's clear term is low instead of high. Every
FIFO register then takes the same next value, except a hold-back counter that
returns to zero within 8 cycles and a macro select that is only read together
with a valid bit that is low. The counter only gates sending, and nothing can
be sent that early: the carrier's enable resets to 0, and a CTRL write in the
first cycle after reset reaches the sample input in the third cycle at the
earliest, after which a symbol still has to cross the pipeline and the FIFO.
A scratch bench ran the mutant netlist against the design for 12 seeds of
200,000 cycles with random resets, ``cfg_run``, credits, flushes, BIST starts
and CTRL writes right after reset, six of them with ``test_mode`` = 1, and saw
no difference at any port. The mutant shows only with ``scan_en`` = 1, through
the clock gates' test enables, which is scan shift, where the specification
gives no port values.

The whole sign-off run of the routed partition at commit 89682da drew a
different set, in which a second carrier mutant survived: ``bist_read`` of the
second FIFO SRAM stuck at 1, so that ``A_BIST_REN`` is high during the
BIST's write cycles too. The kit's behavioural model then performs the write
and passes the written word through to ``A_DOUT`` (write-through), and the
BIST controller compares ``A_DOUT`` only in its read cycles, each of which
drives ``A_BIST_WEN`` low and so reads the same word as the design. The
functional side ignores ``A_DOUT`` while BIST runs. No port differs under the
kit's model, so the mutant is listed here without a new test. On silicon the
write-through draws read power in the BIST's write cycles, which no bench
measures.
