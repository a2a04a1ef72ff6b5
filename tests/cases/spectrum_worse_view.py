# Deliberate bad input for the view comparison: a psc_beam view made worse at two pins
import argparse
import re
import shutil
import sys
from pathlib import Path


def pin_span(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"spectrum_worse_view: no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    bus_end = text.find("\n    bus(", start + 1)
    ends = [position for position in (end, bus_end, text.rfind("\n  }")) if position > start]
    return start, min(ends)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder with psc_beam_{slow,fast,typical}.lib")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--setup-pin", default="reg_addr[4]")
    parser.add_argument("--setup-clock", default="core_clk")
    parser.add_argument("--setup-ps", type=float, default=30.0)
    parser.add_argument("--capacitance-pin", default="reg_wdata[16]")
    parser.add_argument("--capacitance-ff", type=float, default=20.0)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner in ("slow", "fast", "typical"):
        shutil.copyfile(Path(args.source) / f"psc_beam_{corner}.lib", out / f"psc_beam_{corner}.lib")
    view = out / f"psc_beam_{args.corner}.lib"
    text = view.read_text()

    # Setup tables of one arc
    start, end = pin_span(text, args.setup_pin)
    block = text[start:end]
    arc = re.search(r'timing\(\) \{\s*related_pin : "' + re.escape(args.setup_clock)
                    + r'";\s*timing_type : setup_rising;.*?\n      \}', block, re.DOTALL)
    if not arc:
        sys.exit(f"spectrum_worse_view: no setup_rising arc from {args.setup_clock} on {args.setup_pin}")

    def later(match):
        values = ", ".join(f"{float(value) + args.setup_ps:.5f}" for value in match.group(1).split(","))
        return f'values("{values}")'

    worse_arc, tables = re.subn(r'values\("([^"]*)"\)', later, arc.group())
    block = block[:arc.start()] + worse_arc + block[arc.end():]
    text = text[:start] + block + text[end:]

    # Capacitance of another pin
    start, end = pin_span(text, args.capacitance_pin)
    block = text[start:end]
    capacitance = re.search(r"capacitance : ([-0-9.]+);", block)
    if not capacitance:
        sys.exit(f"spectrum_worse_view: no capacitance on {args.capacitance_pin}")
    larger = f"capacitance : {float(capacitance.group(1)) + args.capacitance_ff:.4f};"
    block = block[:capacitance.start()] + larger + block[capacitance.end():]
    text = text[:start] + block + text[end:]

    view.write_text(text)
    print(f"spectrum_worse_view: {view}: {args.setup_pin} setup from {args.setup_clock} +{args.setup_ps:g} ps "
          f"in {tables} tables, {args.capacitance_pin} capacitance {capacitance.group(1)} to {larger.split()[2][:-1]} fF")


if __name__ == "__main__":
    main()
