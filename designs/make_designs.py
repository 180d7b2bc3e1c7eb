#!/usr/bin/env python3
# ============================================================================
# make_designs.py : writes the design descriptions of both levels
# ============================================================================

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# RTL order: package first, then units, wrappers last
RTL_FIRST = ["rtl/hwc_pkg.sv"]

BENCH = ["tb/hwc_model.sv", "tb/hwc_axi_mem.sv", "tb/hwc_ahb_master.sv", "tb/hwc_tb.sv"]

RUNS = [
    "+test=workload",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=miss_storm",
    "+test=append_read",
    "+test=spill_order",
    "+test=commands",
    "+test=axi_error",
    "+test=reset_core",
    "+test=reset_fabric",
    "+test=registers",
    "+test=wrap",
]

MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram_256x64"]

LEVELS = {
    "hwc": {},
    "hwc_dict": {"HWC_DICT_SHARING": "1"},
}


def rtl_files():
    others = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    return RTL_FIRST + [name for name in others if name not in RTL_FIRST]


def design(level, defines):
    return {
        "top": "hwc",
        "files": rtl_files(),
        "inc": [],
        "defines": defines,
        "clocks": [
            {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
            {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
        ],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "hresetn", "active": "low", "sync": False}],
        "bench": {
            "top": "hwc_tb",
            "files": BENCH,
            "inc": [],
            "defines": defines,
            "seconds": 40,
            "plusargs": RUNS,
        },
        "spec": "doc/spec.rst",
        "model": "tb/hwc_model.sv",
        "macros": MACROS,
        "platform": "asap7",
        "flow": {"config": "tools/flow.mk", "sdc": ["constraints/hwc_func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    check = "--check" in sys.argv
    stale = []
    for level, defines in LEVELS.items():
        path = ROOT / "designs" / f"{level}.json"
        text = json.dumps(design(level, defines), indent=2) + "\n"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if stale:
        print("stale design description: " + ", ".join(stale) + " (run designs/make_designs.py)")
        sys.exit(1)


if __name__ == "__main__":
    main()
