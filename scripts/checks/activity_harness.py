"""Writes the SystemVerilog harness that wraps the top-level testbench and logs activity inside the design.

The testbench may not write files, so the harness instantiates it as ``tb`` and samples the design through
hierarchical names at every rising core clock edge. Each line of the log holds the time in ns and one
character per column, 1 for a cycle with activity.
"""

ENGINES = 4

# Operand registers of the multipliers in eng_rsqrt, one group per multiplier stage
RSQRT_STAGES = [
    ("rsqrt1", ["f0", "square0"]),
    ("rsqrt2", ["seed1", "deviation1"]),
    ("rsqrt3", ["y2"]),
    ("rsqrt5", ["f4", "p4"]),
    ("rsqrt7", ["y6", "deviation6"]),
    ("rsqrt8", ["f7", "y7"]),
]

BANKS = [("bank_r0", "g_phase[0].u_r_bank"), ("bank_r1", "g_phase[1].u_r_bank"),
         ("bank_t0", "g_phase[0].u_t_bank"), ("bank_t1", "g_phase[1].u_t_bank")]


def probes(lanes):
    """(column, kind, expression) in log order. A toggle column watches registers for a change."""
    found = []
    for engine in range(ENGINES):
        core = f"tb.dut.u_eng{engine}.u_core"
        found.append((f"eng{engine}.core_busy", "level", f"{core}.busy"))
        for lane in range(lanes):
            scope = f"{core}.u_mularray.g_lane[{lane}]"
            found.append((f"eng{engine}.lane{lane}", "toggle", f"{{{scope}.a_in, {scope}.b_in}}"))
            found.append((f"eng{engine}.lane{lane}_issue", "level", f"{core}.u_mularray.issue[{lane}]"))
        for stage, registers in RSQRT_STAGES:
            found.append((f"eng{engine}.{stage}", "toggle",
                          "{" + ", ".join(f"{core}.u_rsqrt.{name}" for name in registers) + "}"))
        for bank, path in BANKS:
            scope = f"tb.dut.u_eng{engine}.u_banks.{path}"
            found.append((f"eng{engine}.{bank}", "level", f"{scope}.macro_men || {scope}.macro_bist_men"))
    return found


def write(path, lanes, log_path=None):
    """Writes the harness; without log_path it only reports the lane count of every engine."""
    columns = probes(lanes)
    lane_counts = ", ".join(f"$bits(tb.dut.u_eng{engine}.u_core.lane_issue)" for engine in range(ENGINES))
    lines = [
        "// Activity harness around flagtail_tb, written by scripts/checks/activity_harness.py",
        "`timescale 1ns/1ps",
        "",
        "module activity_tb;",
        "",
        "  flagtail_tb tb ();",
        "",
        "  integer log_file;",
        f"  logic [0:{len(columns) - 1}] active;",
        "",
        "  initial begin",
        f"    log_file = $fopen(\"{log_path}\", \"w\");" if log_path else "",
        f"    $display(\"ACTIVITY lanes{' %0d' * ENGINES}\", {lane_counts});",
        "  end",
        "",
    ]
    for index, (_, kind, expression) in enumerate(columns):
        if kind == "toggle":
            lines += [
                f"  logic [$bits({expression})-1:0] held_{index};",
                "",
                "  always @(posedge tb.clk) begin",
                f"    held_{index} <= {expression};",
                "  end",
                "",
                f"  assign active[{index}] = ({expression}) != held_{index};",
                "",
            ]
        else:
            lines += [f"  assign active[{index}] = {expression};", ""]
    if log_path:
        lines += [
            "  // Sampled before the edge's own updates, so a level is the one seen by this edge",
            "  always @(posedge tb.clk) begin",
            "    $fdisplay(log_file, \"%0.3f %b\", $realtime, active);",
            "  end",
            "",
            "  final begin",
            "    $fclose(log_file);",
            "  end",
            "",
        ]
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return [name for name, _, _ in columns]
