Yosys reads a variable left-hand part-select as its lowest slice
=================================================================

The mutant check of ``signoff`` first runs every bench run, with no mutant on, on the RTL as
Yosys reads it. That run failed in every test, while the same bench passed on the RTL in
Verilator::

    ERROR cycle 5118 memory: write address 0x000000000000ae80 is outside the context, MAC and tree regions

Only bits 15:0 of the host addresses were set. The sequencer builds each address in four
16-bit steps and stored each step with ``addr_sum[16*addr_part +: 16] <= ...``. A four-line
module with that statement, read by ``read_slang``, processed by ``proc`` and written back as
Verilog, keeps only the write to the lowest slice (``4444333322221111`` in Verilator,
``0000000000001111`` after Yosys). Arrays indexed by a signal and single-bit selects are read
correctly, and so are variable part-selects on the right-hand side.

The fix (commit ``7612791``) writes the address sum and the counter-cache node counter through
constant part-selects under a compare in a loop. A search of the RTL found no other
left-hand part-select with a variable base. After the fix the bench passes on the RTL and the
mutant baseline passes (``signoff run ... --only coverage,mutants``: coverage PASS, mutants
PASS with 28 of 30 and 19 of 20 caught in the last run). The rule is now in the
specification's RTL coding rules.

This fault would also have made the synthesized netlist wrong. The equivalence check compares
the final netlist with the synthesized one, so it would not have seen it.
