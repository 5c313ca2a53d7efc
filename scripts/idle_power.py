#!/usr/bin/env python3
"""Idle share of standard-cell power: (top + 4 slices) idle over peak."""
import json
import sys

LIMIT_PCT = 15.0
SLICES = 4


def cell_power(path, label):
    """Standard-cell power in mW of one sign-off report's power check."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"IDLE_POWER FAIL {label}: {path} cannot be read ({error})")
    check = report.get("checks", {}).get("power")
    if check is None or "power" in report.get("not_run", []):
        raise SystemExit(f"IDLE_POWER FAIL {label}: the power check did not run in {path}")
    if check.get("status") not in ("pass", "open", "fail"):
        raise SystemExit(f"IDLE_POWER FAIL {label}: the power check ended '{check.get('status')}' in {path}")
    figures = report.get("figures", {})
    try:
        total = float(figures["power_mw"])
        macro = float(figures.get("macro_power_mw", 0.0))
        pad = float(figures.get("pad_power_mw", 0.0))
    except (KeyError, TypeError, ValueError):
        raise SystemExit(f"IDLE_POWER FAIL {label}: no power_mw figure in {path}")
    window = figures.get("workload_ns")
    cells = total - macro - pad
    print(f"{label}: {cells:.3f} mW of standard cells ({total:.3f} total, {macro:.3f} macros, window {window} ns)")
    if cells <= 0.0:
        raise SystemExit(f"IDLE_POWER FAIL {label}: no standard-cell power")
    return cells


def main():
    if len(sys.argv) != 5:
        print("usage: idle_power.py SLICE_PEAK SLICE_IDLE TOP_PEAK TOP_IDLE")
        return 2
    slice_peak = cell_power(sys.argv[1], "slice peak")
    slice_idle = cell_power(sys.argv[2], "slice idle")
    top_peak = cell_power(sys.argv[3], "top peak")
    top_idle = cell_power(sys.argv[4], "top idle")
    peak = top_peak + SLICES * slice_peak
    idle = top_idle + SLICES * slice_idle
    share = 100.0 * idle / peak
    print(f"block: idle {idle:.3f} mW, peak {peak:.3f} mW (top plus {SLICES} x u_slice0's figure)")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"IDLE_POWER {verdict} share={share:.2f}% limit={LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
