import argparse
import pathlib
import re
import shutil
import sys

# MUTANTS
# Each change is the sign-off command's mutant written as a source edit. The old text must match exactly once.
MUTANTS = {
    "fft_pending_reset": [(
        "ttdbf_fft16.sv",
        """    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_pending <= '0;
        out_valid <= 1'b0;
        out_index <= 4'd15;
      end else begin
        delay_pending <= DELAY'({delay_pending, second});
        out_valid <= next_valid;
        out_index <= next_index;
      end
    end
""",
        """    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_index <= 4'd15;
      end else begin
        out_valid <= next_valid;
        out_index <= next_index;
      end
    end

    if (stage == 1) begin : g_unreset
      always_ff @(posedge clk) begin
        delay_pending <= DELAY'({delay_pending, second});
      end
    end else begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          delay_pending <= '0;
        else
          delay_pending <= DELAY'({delay_pending, second});
      end
    end
""")],
    "bridge_guard": [(
        "ttdbf_reg_port.sv",
        "assign access_start = host_request & !reg_ack & !holdoff & !bridge_request;",
        "assign access_start = host_request & !reg_ack & !holdoff & 1'b1;")],
    "lane_last_tag": [(
        "ttdbf_lane.sv",
        "    assign half_tags[half] = tags;\n",
        "    assign half_tags[half] = (half == 0) ? {tags[$bits(burst_tags_t)-1:1], 1'b0} : tags;\n")],
    "lane_table_address": [(
        "ttdbf_lane.sv",
        "    if (fetch_state == FETCH_IDLE && fetch_job_valid && !next_valid)\n      table_address <=",
        "    if (!(fetch_state == FETCH_IDLE) && fetch_job_valid && !next_valid)\n      table_address <=")],
    "lane_sum_write": [(
        "ttdbf_lane.sv",
        ".enable      (sum_write && write_half == 1'(half) && sum_branch == 4'(entry)),",
        ".enable      (((half == 1 && entry == 2) ? 1'b1 : sum_write) && write_half == 1'(half) && sum_branch == 4'(entry)),")],
    "synthesis_take": [(
        "ttdbf_synthesis.sv",
        "    assign take = push && push_position == 2'(entry);\n",
        "    assign take = (entry == 1 ? 1'b1 : push) && push_position == 2'(entry);\n")],
    # The sign-off command inverts the next value after the if, so the parity toggles while no frame is done.
    "dispatch_oldest_parity": [(
        "ttdbf_dispatch.sv",
        "      if (oldest_done)\n        oldest_parity <= !oldest_parity;\n",
        "      oldest_parity <= !(oldest_done ? !oldest_parity : oldest_parity);\n")],

    # The sign-off command takes the reset off the first stage of this one instance, so the instance gets a copy.
    "event_sync_unreset": [(
        "ttdbf_reg_port.sv",
        "  ttdbf_sync #(\n    .WIDTH (3)\n  ) u_event_sync (",
        "  ttdbf_sync_unreset #(\n    .WIDTH (3)\n  ) u_event_sync ("), (
        "ttdbf_sync.sv",
        "endmodule\n",
        """endmodule

module ttdbf_sync_unreset #(
  parameter int              WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      q <= RESET_VALUE;
    else
      q <= stage;
  end

endmodule
""")],

    # Mutants that the held testbench catches, for the fault runs
    "fft_tag_read": [(
        "ttdbf_fft16.sv",
        "      if (output_start)\n        tag_read <= !tag_read;",
        "      if (output_start)\n        tag_read <= 1'b0;")],
    "bridge_acknowledge": [(
        "ttdbf_reg_port.sv",
        "      if (accessing && table_done) begin\n        accessing <= 1'b0;\n        acknowledge <= 1'b1;",
        "      if (accessing && table_done) begin\n        accessing <= 1'b0;\n        acknowledge <= 1'b0;")],
    "lane_pair_half": [(
        "ttdbf_lane.sv",
        "      if (pair_begin)\n        pair_half <= !pair_half;",
        "      if (pair_begin)\n        pair_half <= 1'b1;")],
}

GATE = re.compile(
    r"\n(?P<indent> *)ttdbf_clock_gate (?P<name>\w+) \(\s*"
    r"\.clk\s*\((?P<clk>[^()]*)\),\s*"
    r"\.enable\s*\((?P<enable>.*?)\),\s*"
    r"\.test_enable\s*\((?P<test>[^()]*)\),\s*"
    r"\.gated_clk\s*\((?P<gated>\w+)\)\s*\);\n")

GATED_FILES = {"ttdbf_lane.sv": 7, "ttdbf_fft16.sv": 2, "ttdbf_steer_table.sv": 1, "ttdbf_reg_port.sv": 3,
               "ttdbf_synthesis.sv": 4, "ttdbf_elem_in.sv": 1}


def patch(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {path.name}: expected text found {count} times")
    path.write_text(text.replace(old, new))


def enable_flops(path):
    """Turn every ttdbf_clock_gate and the flops on its gated clock into flops with an enable on the free clock."""
    text = path.read_text()
    gates = list(GATE.finditer(text))
    for gate in gates:
        text = text.replace(gate.group(0), "\n")
        condition = f"({gate.group('enable')}) || ({gate.group('test')})"
        edge = f"always_ff @(posedge {gate.group('gated')}) begin"
        reset = re.compile(rf"always_ff @\(posedge {gate.group('gated')} or negedge (\w+)\) begin\n( *)if \(!\1\) begin\n")
        blocks = text.count(edge) + len(reset.findall(text))
        if blocks != 1:
            sys.exit(f"mutate: {path.name}: {gate.group('gated')} clocks {blocks} blocks")
        if edge in text:
            text = text.replace(edge, f"always_ff @(posedge {gate.group('clk')}) if ({condition}) begin")
            continue

        # With an asynchronous reset only the clocked branch takes the enable
        block = reset.search(text)
        branch = f"\n{block.group(2)}end else begin\n"
        split = text.find(branch, block.end())
        if split < 0:
            sys.exit(f"mutate: {path.name}: no clocked branch under {gate.group('gated')}")
        text = (text[:block.start()]
                + f"always_ff @(posedge {gate.group('clk')} or negedge {block.group(1)}) begin\n"
                + f"{block.group(2)}if (!{block.group(1)}) begin\n"
                + text[block.end():split]
                + f"\n{block.group(2)}end else if ({condition}) begin\n"
                + text[split + len(branch):])
    path.write_text(text)
    return len(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", choices=["ttdbf", "ttdbf_lanes2"], required=True)
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--enable-flops", action="store_true")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for file in sorted((source / "rtl").glob("*.sv")):
        shutil.copy(file, out / file.name)
    if args.level == "ttdbf_lanes2":
        for name in ["ttdbf_pkg.sv", "ttdbf.sv", "ttdbf_delay_line.sv", "ttdbf_beam_accum.sv"]:
            shutil.copy(source / "designs" / "ttdbf_lanes2" / name, out / name)

    if args.mutant:
        for name, old, new in MUTANTS[args.mutant]:
            patch(out / name, old, new)
    if args.enable_flops:
        for name, count in GATED_FILES.items():
            if enable_flops(out / name) != count:
                sys.exit(f"mutate: {name}: expected {count} clock gates")


if __name__ == "__main__":
    main()
