#!/usr/bin/env python3
"""Cases for the scan shift check's own test (make scan-selftest).

Writes, for each case, a folder with a small netlist of ASAP7 scan flops, its chain
file and the verdict the check must reach: pass, fail, or error (the check stops before
simulating). The netlist has three chains: one with a hold buffer inside and a buffer
at scan_out, one that runs through a submodule (its chain file gives the flops with
the layout database's '/' names), and one on a clock gate that only scan_en opens.

    selftest.py FOLDER      writes FOLDER/CASE/{netlist.v,chains.txt,expect}
"""

import sys
from pathlib import Path

NETLIST = r"""module tiny (clk, rst_n, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;
 wire n0, n1, n1b, n2, m1, p0, gclk, zero;
 TIELOx1_ASAP7_75t_R tie (.L(zero));
 SDFHx1_ASAP7_75t_R \a.q[0]$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(n0));
 SDFHx1_ASAP7_75t_L \a.q[1]$_DFF_P_  (.CLK(clk), .D(n0), .SE(scan_en), .SI(n0), .QN(n1));
 BUFx2_ASAP7_75t_R hold0 (.A(n1), .Y(n1b));
 SDFHx2_ASAP7_75t_SL \a.q[2]$_DFF_P_  (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1b), .QN(n2));
 BUFx2_ASAP7_75t_R out0 (.A(n2), .Y(scan_out[0]));
 tiny_sub u_sub (.clk(clk), .se(scan_en), .si(scan_in[1]), .so(m1));
 SDFHx1_ASAP7_75t_R \b.q$_DFF_P_  (.CLK(clk), .D(d), .SE(scan_en), .SI(m1), .QN(scan_out[1]));
 ICGx1_ASAP7_75t_L cg (.CLK(clk), .ENA(zero), .SE(GATE_ENABLE), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \c.q[0]  (.CLK(gclk), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(p0));
 SDFHx1_ASAP7_75t_R \c.q[1]  (.CLK(gclk), .D(p0), .SE(scan_en), .SI(p0), .QN(scan_out[2]));
endmodule

module tiny_sub (clk, se, si, so);
 input clk;
 input se;
 input si;
 output so;
 wire s0;
 SDFHx1_ASAP7_75t_R s0_reg (.CLK(clk), .D(si), .SE(se), .SI(si), .QN(s0));
 SDFHx1_ASAP7_75t_R s1_reg (.CLK(clk), .D(s0), .SE(se), .SI(s0), .QN(so));
endmodule
"""

CHAINS = r"""0 3 {a.q\[0\]$_DFF_P_} {a.q\[1\]$_DFF_P_} {a.q\[2\]$_DFF_P_}
1 3 u_sub/s0_reg u_sub/s1_reg {b.q$_DFF_P_}
2 2 {c.q\[0\]} {c.q\[1\]}
"""


def cases():
    good = NETLIST.replace("GATE_ENABLE", "scan_en")
    yield "good", good, CHAINS, "pass"
    yield "order", good, CHAINS.replace(r"{a.q\[0\]$_DFF_P_} {a.q\[1\]$_DFF_P_}",
                                        r"{a.q\[1\]$_DFF_P_} {a.q\[0\]$_DFF_P_}"), "fail"
    yield "short", good, CHAINS.replace(r"0 3 {a.q\[0\]$_DFF_P_} {a.q\[1\]$_DFF_P_} {a.q\[2\]$_DFF_P_}",
                                        r"0 2 {a.q\[0\]$_DFF_P_} {a.q\[1\]$_DFF_P_}"), "fail"
    yield "crossed", good.replace(".SI(n1b)", ".SI(@@)").replace(".SI(p0)", ".SI(n1b)").replace(".SI(@@)", ".SI(p0)"), \
        CHAINS, "fail"
    yield "inverted", good.replace("BUFx2_ASAP7_75t_R hold0", "INVx1_ASAP7_75t_R hold0"), CHAINS, "fail"
    yield "gate_closed", NETLIST.replace("GATE_ENABLE", "zero"), CHAINS, "fail"
    yield "missing", good, CHAINS.replace("{c.q\\[1\\]}", "{c.q\\[7\\]}"), "error"
    yield "bad_count", good, CHAINS.replace("2 2 {c.q", "2 3 {c.q"), "error"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    names = []
    for name, netlist, chains, expect in cases():
        case = folder / name
        case.mkdir(parents=True, exist_ok=True)
        (case / "netlist.v").write_text(netlist)
        (case / "chains.txt").write_text(chains)
        (case / "expect").write_text(expect + "\n")
        names.append(name)
    (folder / "cases").write_text("\n".join(names) + "\n")
    print(f"selftest: {len(names)} cases in {folder}")


if __name__ == "__main__":
    main()
