#!/usr/bin/env python3
# Planted RTL changes for the sequential equivalence selftest
import argparse
import re
import shutil
import sys
from pathlib import Path

SHIFT_REGISTER = '''  // Planted: fwd_off one core_clk cycle late
  logic control_bit;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      fwd_off <= 1'b0;
    else
      fwd_off <= control_bit;

'''

READY_REGISTER = '''  // Planted: staging_done registered from the next state of the sequence
  always_ff @(posedge staging_count_clock)
    if (!rst_n)
      staging_ready <= 1'b1;
    else if (staging_load)
      staging_ready <= 1'b0;
    else
      staging_ready <= staging_age == 4'd14 || staging_age == 4'd15;

'''

LATE_HEAD = '''  // Planted: the head of a queue wider than 16 bits one cycle late
  if (WIDTH > 16) begin : g_late
    logic [WIDTH-1:0] head_late;

    always_ff @(posedge clk)
      head_late <= entries[0];

    assign head = head_late;
  end else begin : g_plain
    assign head = entries[0];
  end
'''


def replace(text, pattern, replacement, file, count=None):
    result, found = re.subn(pattern, replacement, text)
    if found == 0 or (count is not None and found != count):
        raise SystemExit(f'seq_equiv_plant: {file}: {pattern!r} found {found} times, the RTL no longer fits this case')
    return result


def shift(rtl):
    """Delay the fwd_off output of the control port by one cycle."""
    file = rtl / 'm2l_control_port.sv'
    text = file.read_text()
    text = replace(text, r'\bfwd_off(\s*)<=', r'control_bit\1<=', file)
    text = replace(text, r'\bendmodule\b', lambda match: SHIFT_REGISTER + 'endmodule', file, 1)
    file.write_text(text)
    return 'm2l_control_port'


def retime(rtl):
    """Register the staging done flag of the factor loader one cycle ahead, leaving the ports alike."""
    file = rtl / 'm2l_factor_loader.sv'
    text = file.read_text()
    text = replace(text, r"assign\s+staging_done\s*=\s*!staging_busy\s*\|\|\s*staging_age\s*==\s*4'd15\s*;",
                   'logic staging_ready;\n\n  assign staging_done = staging_ready;', file, 1)
    replace(text, r'\bstaging_count_clock\b', '', file)
    text = replace(text, r'\bendmodule\b', lambda match: READY_REGISTER + 'endmodule', file, 1)
    file.write_text(text)
    return 'm2l_factor_loader'


def wide(rtl):
    """Delay the head of the operand queue by one cycle only where it is 32 bits wide."""
    file = rtl / 'm2l_operand_queue.sv'
    text = file.read_text()
    text = replace(text, r'[ \t]*assign\s+head\s*=\s*entries\[0\]\s*;\n', lambda match: LATE_HEAD, file, 1)
    file.write_text(text)
    return 'm2l_operand_queue'


CASES = {'shift': shift, 'retime': retime, 'wide': wide}


def main():
    parser = argparse.ArgumentParser(description='Copy the RTL and plant one change in it')
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('source', type=Path, help='RTL folder')
    parser.add_argument('copy', type=Path, help='folder of the changed copy, replaced')
    args = parser.parse_args()

    # Copy the RTL, then change one module
    if args.copy.exists():
        shutil.rmtree(args.copy)
    shutil.copytree(args.source, args.copy)
    module = CASES[args.case](args.copy)
    print(f'seq_equiv_plant: {args.case}: {module} changed in {args.copy}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
