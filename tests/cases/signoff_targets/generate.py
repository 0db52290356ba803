#!/usr/bin/env python3
# Bad IR reports for the targets self-test
import json
from pathlib import Path

# The feed is over its own share, and the sum of the top and the feed is
# over the specification's 3%.
FIGURES = {"slice": 0.70, "feed": 0.90, "top": 2.20}

here = Path(__file__).resolve().parent
for level, drop in FIGURES.items():
    report = {"name": f"ncs_{level}", "verdict": "FAIL", "figures": {"ir_drop_pct": drop}}
    path = here / f"{level}_report.json"
    path.write_text(json.dumps(report, indent=1) + "\n")
    print(f"wrote {path.name}: ir_drop_pct {drop}")
