#!/usr/bin/env python3
import pathlib
import sys

# WHOLE FILES
# Synthetic lines in the formats that hold_paths.tcl writes, not from a run.
CELLS = [
    'hold1 BUFx2_ASAP7_75t_R 1.00 2.00 u_a/r0$_DFF_P_/QN u_a/r1$_DFF_P_/SI',
    'hold2 HB2xp67_ASAP7_75t_R 3.00 2.00 sum_data[0] u_a/r2$_DFF_P_/D',
    'clk_delay_1 BUFx2_ASAP7_75t_R 5.00 2.00 clkbuf_1/Y u_a/r3$_DFF_P_/CLK',
]
REACH = [
    'hold1 BUFx2_ASAP7_75t_R 0.0729 u_a/r0$_DFF_P_/QN register u_a/u_icg : u_a/r1$_DFF_P_/SI si u_a/u_icg',
    'hold2 HB2xp67_ASAP7_75t_R 0.1020 sum_data[0] port - : u_a/r2$_DFF_P_/D register clk_trunk_tap',
]
HOPS = [
    'u_a/r1$_DFF_P_/SI u_a/r0$_DFF_P_/QN 1 1.08 u_a/u_icg leaf_1 160.0 150.0 u_a/u_icg leaf_1 160.0 150.0 '
    'u_a/u_icg u_a/u_icg',
    'u_a/r0$_DFF_P_/SI scan_in[0] 0 -1.00 u_a/u_icg leaf_1 160.0 150.0 - - - - u_a/u_icg -',
]


def write(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for name in ['cells.txt', 'hold_reach.txt', 'hops.txt']:
        (folder / name).unlink(missing_ok=True)
    for name, lines in files.items():
        (folder / name).write_text(''.join(line + '\n' for line in lines))


out = pathlib.Path(sys.argv[1])
whole = {'cells.txt': CELLS, 'hold_reach.txt': REACH, 'hops.txt': HOPS}
write(out / 'whole', whole)

# BAD FILES
write(out / 'missing', {name: lines for name, lines in whole.items() if name != 'hold_reach.txt'})
write(out / 'empty', dict(whole, **{'hold_reach.txt': []}))
write(out / 'unreadable', dict(whole, **{'hold_reach.txt': [REACH[0], REACH[1].replace(' : ', ' ')]}))
