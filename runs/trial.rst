Trial netlist at 16 lanes (S16, P16, R16)
=========================================

The first synthesis of the whole RTL (S16, 16 lanes) gave 58,551 cells, of
them 10,429 registers, and 18,340 um2 with the 22 macros. The synthesis
estimate missed core_clk by 101 ps before any repair. The lanes came to
about 1,150 cells each, so 12 lanes, the lowest accepted count, bring the
block nearest to 50,000 cells. That count was taken for the following runs.

Placement (P16) on a core of 235.44 x 156.87 um at 52.95% missed core_clk
by 3.5 ps (TNS -6.2 ps) inside the lane 10 multiplier, with sample_clk
(+2,887 ps) and hclk (+661 ps) met. The lanes settled in the band between
the energy buffer rows rather than west of them, which keeps the replica
shift local and the lanes near the buffers' multiplexer band.

The same layout was taken through clock trees, routing and the final stage
(R16) to try the back-end scripts. After the final stage core_clk met with
+19.1 ps at SS and hold met with +11.0 ps at FF, with no global-route
overflow. The router's check after the first engineering change showed six
M4 spacing markers, one between each pair of abutting banks of neighbouring
energy pairs:

::

   violation type: Metal Spacing
       srcs: inst:core.correlator.g_buffer\[0\].u_buffer.g_bank\[5\].u_sram.macro
             inst:core.correlator.g_buffer\[0\].u_buffer.g_bank\[6\].u_sram.macro
       bbox = (191.9900, 108.0000) - (192.0240, 150.0000) on Layer M4

The banks' pin and obstruction edges on M4 come closer than the M4 spacing
rule where two macros abut. The floorplan now keeps a gap of one halo
(1.08 um) between pairs, which P12b and the 12-lane route took up
(``runs/placement_12.rst``).
