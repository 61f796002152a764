"""Writes a copy of the functional constraints on which flow/scripts/views_sdc.tcl must fail.

Two faults: the SRAMs' late derate set to exactly 1, which OpenSTA's write_sdc leaves out although it
replaces the design's 1.05 on those cells, and a false path added without a written reason.

usage: views_sdc_lost.py CONSTRAINTS_SDC OUT_SDC
"""
import sys
from pathlib import Path

DERATE = "set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]"
UNEXPLAINED = "set_false_path -setup -from [get_ports {ahb_htrans[0]}]"


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if text.count(DERATE) != 1:
        sys.exit(f"views_sdc_lost: expected one line '{DERATE}' in {source}")
    text = text.replace(DERATE, DERATE.replace("1.10", "1.00"))
    text = text.rstrip("\n") + f"\n\n{UNEXPLAINED}\n"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"views_sdc_lost: {target} has the SRAMs' late derate at 1.00 and '{UNEXPLAINED}' without a reason")


if __name__ == "__main__":
    main()
