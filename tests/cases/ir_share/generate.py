#!/usr/bin/env python3
# writes the sign-off report cases of this folder, cut down to what the drop
# check reads: the level, the figure ir_drop_pct and the items drop/NET
import copy
import json
from pathlib import Path

FOLDER = Path(__file__).resolve().parent


def report(top, vdd, vss, status="pass"):
    return {
        "written_by": "generate.py in this folder",
        "version": "1.6d",
        "name": top,
        "top": top,
        "verdict": "PASS",
        "figures": {"ir_drop_pct": max(vdd, vss), "ir_drop_mv": 4.2},
        "checks": {
            "ir": {
                "status": status,
                "seconds": 12.0,
                "items": [
                    {"name": "drop/VDD", "status": "pass", "text": f"{vdd:.5g} % (at most 5), 4.2 mV at u_cell (10, 20)"},
                    {"name": "drop/VSS", "status": "pass", "text": f"{vss:.5g} % (at most 5), 3.9 mV at u_cell (10, 20)"},
                ],
                "figures": {},
                "notes": [],
            }
        },
    }


def write(name, content):
    (FOLDER / f"{name}.json").write_text(json.dumps(content, indent=2) + "\n")


top = report("lsync_top", 1.7, 1.41)
write("partition", report("link_group", 0.62, 0.55))
write("top", top)
write("top_over", report("lsync_top", 2.2, 1.41, "fail"))
write("top_error", report("lsync_top", 1.7, 1.41, "error"))

case = copy.deepcopy(top)
del case["figures"]["ir_drop_pct"]
write("top_no_figure", case)

case = copy.deepcopy(top)
case["checks"]["ir"]["items"][1]["text"] = "no value was measured (got None)"
write("top_unread", case)

case = copy.deepcopy(top)
del case["checks"]["ir"]
write("top_no_check", case)

case = copy.deepcopy(top)
case["checks"]["ir"]["items"].pop()
write("top_one_net", case)

case = copy.deepcopy(top)
case["figures"]["ir_drop_pct"] = 1.2
write("top_other_figure", case)
