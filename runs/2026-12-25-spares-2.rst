Spares 2: the equivalence proof of a netlist with spare flops
=============================================================

The project's proof of the placed base with spares (``make equiv`` on build 1 of run record
Spares 1) ended with no answer:

.. code-block:: text

   diagnosis: registers without partner (none found): candidate spare_decode0_17, candidate
   spare_decode1_17, candidate spare_decode2_17, candidate spare_decoder_15 and 26 more
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a
   register that has no partner

Each spare flop's output feeds the next scan input of its chain, so a register of the RTL rests
on a register that the RTL lacks, although scan_en, held at 0, never selects that input. The
checker's setting for such registers (``unread: spare``) refused the job: it wants free registers,
a reset map and more, which would weaken the claim for every register (exit 4,
bad-configuration).

Fix: the checker reads a copy of the netlist from which ``tools/drop_spares.py`` takes the unused
spares out. A gate goes only where no output is connected, a flop only where its output reaches
nothing but scan inputs (through hold buffers at most), whose load then takes the flop's own scan
input, and a tie cell with the last spare that reads it. The script stops on any other spare. The
registers stay paired one to one.

.. code-block:: text

   drop_spares: 561 spare cells taken out, 0 kept
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register, assuming inputs held at constants: scan_en=0

On a copy in which a spare flop's output drove a register's D the script stopped:
``drop_spares: the output of spare_decode0_17 reaches [('\\g_cfg_sync[0].u_sync.stage1$_DFF_PN0_',
'D'), ...]``. Sign-off's own equivalence and RTL checks read the netlists as built, spares
included, and passed on both levels (run record Release 7).
