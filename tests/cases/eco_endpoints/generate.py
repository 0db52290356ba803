#!/usr/bin/env python3
# Cases for the ECO endpoint self-test
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
FIRST = "g_lane[0].g_direct.u_lane/acc[3]$_DFF_P_/D"
MACRO = "u_refstore/g_macro[1].u_sram/u_ram/addr_in[3]"
ENABLE = "u_refstore/write_data_q[5]$_DFF_P_/SE"
SCORE = "u_score/score_data[0]$_DFFE_PP_/D"
FLAG = "u_score/ring_over[0]$_DFFE_PP_/D"
LAUNCH = "u_score/ring[102]$_DFFE_PP_/QN"

# Slack in ns, closed and ECO'd, by side, check and endpoint
# Outside the cone, the first flop loses 1.5 ps and the SRAM address exactly
# 2 ps, which is still within the limit. The score bit in the cone loses
# 20 ps, and the new flag flop exists in the ECO'd slice alone.
SLACKS = {
    "max": [
        ("setup", FIRST, 0.700000, 0.698500),
        ("setup", MACRO, 0.810000, 0.808000),
        ("setup", ENABLE, 0.905000, 0.905300),
        ("setup", SCORE, 0.653500, 0.633500),
        ("setup", FLAG, None, 0.700832),
        ("output setup", "score_valid", 0.750000, 0.749100),
    ],
    "min": [
        ("hold", FIRST, 0.020000, 0.020400),
        ("hold", MACRO, 0.031000, 0.031000),
        ("hold", SCORE, 0.015000, 0.016500),
        ("hold", FLAG, None, 0.025000),
        ("output hold", "score_valid", 0.040000, 0.039500),
    ],
}
CORNERS = ("SS", "FF")

CONE = f"""# ECO cone of the self-test cases, written by tests/cases/eco_endpoints/generate.py
changed\tu_score/saturation_score0
changed\tu_score/ring_over[0]$_DFFE_PP_
driver\tu_score/_6003_/Y\tdata
driver\tclkbuf_leaf_188_clk/Y\tclock
register\tu_score/ring_over[0]$_DFFE_PP_
pin\tu_score/saturation_score0/A
pin\tu_score/saturation_score0/Y
pin\t{SCORE}
pin\tu_score/ring_over[0]$_DFFE_PP_/CLK
pin\t{FLAG}
pin\tu_score/ring_over[0]$_DFFE_PP_/QN
"""

# Worst setup path of the ECO'd slice, func at SS
# Its slack (0.6335 ns) must match the table's worst, the score bit.
REPORT = f"""Startpoint: u_score/ring[102]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_score/score_data[0]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    0.6623    0.0113    0.0012    0.0012 ^ clk (in)
     7   25.6788    0.0384    0.0972    0.0984 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    11    7.5562    0.0174    0.1338    0.2322 ^ clkbuf_leaf_185_clk/Y (BUFx12_ASAP7_75t_L)
                    0.0174    0.0006    0.2328 ^ u_score/ring[102]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     6    4.2369    0.0570    0.0824    0.3152 v {LAUNCH} (SDFHx1_ASAP7_75t_L)
     2    1.2425    0.0207    0.0616    0.3768 v u_score/_5513_/Y (OA211x2_ASAP7_75t_L)
    24   14.8559    0.1970    0.0936    0.4704 ^ u_score/saturation_final_step/Y (NOR3x1_ASAP7_75t_L)
     1    2.3383    0.0257    0.0561    0.5265 ^ u_score/saturation_score0/Y (OR2x2_ASAP7_75t_L)
                    0.0257    0.0008    0.5273 ^ {SCORE} (SDFHx1_ASAP7_75t_L)
                                        0.5273   data arrival time

                              1.0000    1.0000   clock clk (rise edge)
                              0.0000    1.0000   clock source latency
     1    0.5259    0.0110    0.0009    1.0009 ^ clk (in)
     7   24.0046    0.0363    0.0861    1.0870 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    12    6.3863    0.0160    0.1123    1.1993 ^ clkbuf_leaf_200_clk/Y (BUFx12_ASAP7_75t_L)
                    0.0161    0.0007    1.2000 ^ u_score/score_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.1700   clock uncertainty
                              0.0176    1.1876   clock reconvergence pessimism
                             -0.0268    1.1608   library setup time
                                        1.1608   data required time
-------------------------------------------------------------------------------------
                                        1.1608   data required time
                                       -0.5273   data arrival time
-------------------------------------------------------------------------------------
                                        0.6335   slack (MET)

"""


# Write one sign-off timing table, both sides at each corner
# The shift mode takes 0.3 ns more setup slack, so the func mode holds the
# worst path. FF takes 0.1 ns more setup and SS 5 ps more hold.
def table(run, mode, corner, change):
    lines = ["sdc\tcreate_clock\t-name\tclk\t-period\t1.000000\tports:clk"]
    worst = {}
    for side in ("max", "min"):
        for check, endpoint, closed, eco in SLACKS[side]:
            slack = closed if run == "closed" else eco
            if slack is None:
                continue
            if side == "max" and mode == "shift":
                slack += 0.3
            if side == "max" and corner == "FF":
                slack += 0.1
            if side == "min" and corner == "SS":
                slack += 0.005
            slack = change.get((run, mode, corner, side, endpoint), slack)
            if slack is None:
                continue
            port = "1" if "/" not in endpoint else "0"
            start = "score_valid_q" if port == "1" else LAUNCH
            lines.append(f"slack\t{side}\t{check}\t{port}\t{slack:.6f}\t{endpoint}\t{start}")
            worst[side] = min(worst.get(side, slack), slack)
    for side, slack in worst.items():
        lines.append(f"worst\t{side}\t{slack:.6f}")
    lines.append("end")
    return "\n".join(lines) + "\n"


def write_case(name, status, wanted, change=None, drop=(), cut=None):
    case = HERE / name
    shutil.rmtree(case, ignore_errors=True)
    for run in ("closed", "eco"):
        for mode in ("func", "shift"):
            for corner in CORNERS:
                folder = case / run / "timing" / mode / corner
                folder.mkdir(parents=True)
                text = table(run, mode, corner, change or {})
                if cut == (run, mode, corner):
                    text = text.replace(f"\t{LAUNCH}\n", "\n", 1)
                (folder / "sta.tsv").write_text(text)
    (case / "eco" / "timing" / "func" / "SS" / "setup.rpt").write_text(REPORT)
    for part in drop:
        target = case / part
        shutil.rmtree(target) if target.is_dir() else target.unlink()
    (case / "cone.txt").write_text(CONE)
    (case / "expect.txt").write_text(f"{status}\n{wanted}\n")
    print(f"wrote {name}: expect exit {status}, '{wanted}'")


# Write the cases
write_case("good", 0, "PASS, no endpoint outside the cone lost more than 2 ps")
write_case("loss_3ps", 1, "1 endpoint outside the cone lost more than 2 ps",
           change={("eco", "func", "SS", "max", FIRST): 0.697000})
write_case("hold_ss_loss", 1, "1 endpoint outside the cone lost more than 2 ps",
           change={("eco", "func", "SS", "min", FIRST): 0.021900})
write_case("missing_mode", 1, "eco/timing/shift/SS/sta.tsv is missing", drop=["eco/timing/shift"])
write_case("bad_slack_line", 1, "cannot parse slack line", cut=("closed", "func", "FF"))
write_case("unmatched_outside", 1, "1 endpoint outside the cone in one run only",
           change={("eco", "shift", "FF", "min", MACRO): None})
write_case("missing_report", 1, "setup.rpt is missing", drop=["eco/timing/func/SS/setup.rpt"])
