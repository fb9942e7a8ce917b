gate-r1: first layouts with gated memory clocks
===============================================

Both levels built from the gated RTL (commit 616c6e2 with the RTL and clock
tree changes of bd985cb and a first f3e97fd in the work tree). Each memory
gate was sized ICGx2 RVT and hung on the parent net of the leaf buffer
nearest the memory's clock pins, where release 2.3 had a BUFx12 for both
pins of a memory. The top's H-tree trim had its three knobs of release 2.3.

The new synthesis gave the slice's tree one buffer level fewer than in
release 2.3, so its registers were clocked about 30 ps earlier at SS and
17 ps earlier at FF::

    release 2.3  [INFO CTS-0017]     Max level of the clock tree: 5.
                 [INFO CTS-0901]  Latency 201.2 - 221.7 ps, skew 20.5 ps
    gate-r1      [INFO CTS-0017]     Max level of the clock tree: 4.
                 [INFO CTS-0901]  Latency 178.9 - 200.2 ps, skew 21.3 ps

The trim, which can only make the slices later by weaker taps (about 10 ps
at SS and 5 ps at FF), kept its weakest taps and failed the offset target::

    htree: slice taps BUFx8_ASAP7_75t_R, tree root BUFx12f_ASAP7_75t_L, 0 of 3 first level buffers R, +5.1 ps slow, +17.3 ps fast
    FAIL  clock_offset_ps: top registers less slice registers +1.9 ps at SS, +16.1 ps at FF, flat (limit 10 ps either way)

The memory clock pins came late as well. The router's timer on the slice
showed the gate taking 131 ps at SS into the 25 fF pin, with a 195 ps edge,
against 66 ps for a leaf buffer:

    65.77  119.84 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_R)
   131.44  251.28 ^ g_memory[0].u_memory.u_write_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)

Flat, the memory pins stood at 380.5 to 382.6 ps at SS against the slice
registers' mean of 322.3 ps, and the slice's hold buffers rose to 5.22% of
cell area (release 2.3: 3.7%), mostly on the memory inputs.

Fixes in the next run: each memory gate is sized ICGx5 LVT (58 ps at SS
into the pin, about a leaf buffer), and the trim gets a delay buffer
between each slice tap and its slice, which can take up a whole buffer
stage of the slice's tree.

Other figures, flat: setup +36.5 ps at SS, hold +2.9 ps at FF, insertion
339.4 ps, skew 31.6 ps; top hold buffers 7.13%. Not run: either sign-off.
