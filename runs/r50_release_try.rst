R50: first release try of 1.9, stopped on a name
================================================

R50 was ``make signoff THREADS=8 CPUS=7-14`` from a clean clone of ``5b37706``. Its
layouts equalled trial T9 of R48 byte for byte (top DEF SHA-256 ``fa7d083e...``) and
release 1.8's tile. The tile's sign-off passed (28 checks, ``faults`` 17 of 17). At the
top, every group that reads the netlist stopped::

    ERROR rtl          0 of 1 items passed, 24 s
            error run: yosys exited with 1: .../layout/final.v:139788: ERROR: Cannot add
            cell `\clock_tap_receive' because a signal with the same name was already
            created at .../layout/final.v:29071.7-29071.24!

The tree stage had named each trunk buffer's output net after the buffer. The layout
tool writes both into the netlist, and a Verilog module cannot hold a wire and an
instance of one name. Fourteen names clashed, every trunk and tap buffer's.

The run was stopped. The nets now take the buffer's name with ``_out`` (``2a2c53f``),
and every stage report counts the names that a net and an instance share and stops the
flow on any (``916d8c5``). The count was 14 on this try's top and 0 on release 1.8's.
A start from ``2a2c53f`` was stopped after two minutes to take the check in, and the
release was started again from ``916d8c5`` (R51).
