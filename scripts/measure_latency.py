#!/usr/bin/env python3
"""Read latency from the bench's latency run"""

import argparse
import json
import os
import re
import subprocess
import sys

# Watch the ports of the bench's design from a top of its own
# The bench drives its inputs at the falling edge, so the rising edge sees what it takes, as the bench does. A read is
# matched to its command by port and address, oldest first.
MONITOR = """// Read latency monitor, written by scripts/measure_latency.py
module measure_latency_top;
  voq_slice_tb bench ();

  int edge_count = 0;
  int latency_count [int];
  logic request_taken;
  logic command_read;
  logic [1:0] request_port;
  logic [18:0] request_address;
  logic [1:0] command_port;
  logic [18:0] command_address;
  logic reset_seen;
  int waiting_edge [$];
  logic [1:0] waiting_port [$];
  logic [18:0] waiting_address [$];

  always @(posedge bench.core_clk) begin
    edge_count++;
    request_taken = bench.req_valid === 1'b1 && bench.req_ready[bench.req_port] === 1'b1;
    request_port = bench.req_port;
    request_address = {bench.req_qid, bench.req_seq[13:5]};
    command_read = bench.ctl_cmd_valid === 1'b1 && bench.ctl_cmd_write === 1'b0;
    command_port = bench.ctl_cmd_tag[7:6];
    command_address = bench.ctl_cmd_addr;
    reset_seen = bench.core_rst_n !== 1'b1;
    if (reset_seen) begin
      waiting_edge.delete();
      waiting_port.delete();
      waiting_address.delete();
    end else begin
      if (command_read) begin
        for (int index = 0; index < waiting_edge.size(); index++) begin
          if (waiting_port[index] == command_port && waiting_address[index] == command_address) begin
            if (latency_count.exists(edge_count - waiting_edge[index])) begin
              latency_count[edge_count - waiting_edge[index]]++;
            end else begin
              latency_count[edge_count - waiting_edge[index]] = 1;
            end
            waiting_edge.delete(index);
            waiting_port.delete(index);
            waiting_address.delete(index);
            break;
          end
        end
      end
      if (request_taken) begin
        waiting_edge.push_back(edge_count);
        waiting_port.push_back(request_port);
        waiting_address.push_back(request_address);
      end
    end
  end

  final begin
    foreach (latency_count[cycles]) begin
      $display("MEASURE latency %0d cycles %0d reads", cycles, latency_count[cycles]);
    end
    $display("MEASURE unmatched %0d reads", waiting_edge.size());
  end
endmodule
"""


def progress(text):
    print(f"measure latency: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the design and bench files that sign-off takes
    with open("design.json") as design_file:
        design = json.load(design_file)
    run = next((plusargs for plusargs in design["bench"]["plusargs"] if "+test=latency" in plusargs), None)
    if run is None:
        sys.exit("measure latency: FAIL, design.json lists no latency run")
    os.makedirs(args.work, exist_ok=True)
    monitor_path = os.path.join(args.work, "measure_latency_top.sv")
    with open(monitor_path, "w") as monitor_file:
        monitor_file.write(MONITOR)

    # Build the bench under the monitor
    build_log = os.path.join(args.work, "build.log")
    progress(f"building the bench under a port monitor, log {build_log}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "--x-initial", "unique", "--x-assign", "unique", "-j", args.threads,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", os.path.join(args.work, "obj"),
               "--top-module", "measure_latency_top", "-o", "bench", "-Isim", "-Itb", "-Irtl",
               args.cell_models, *design["files"], *design["bench"]["files"], monitor_path]
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"measure latency: FAIL, the bench did not build, see {build_log}")

    # Run the latency test as sign-off runs it
    run_log = os.path.join(args.work, "run.log")
    progress(f"running {run}, log {run_log}")
    with open(run_log, "w") as log:
        subprocess.run([os.path.join(args.work, "obj", "bench"), "+verilator+seed+1", *run.split(), "+period_ns=0.943"],
                       stdout=log, stderr=subprocess.STDOUT, timeout=600)
    with open(run_log) as log:
        text = log.read()
    counts = {int(cycles): int(reads) for cycles, reads in re.findall(r"^MEASURE latency (\d+) cycles (\d+) reads", text, re.M)}
    bound = re.search(r"^latency bound checked on (\d+) reads", text, re.M)
    unmatched = re.search(r"^MEASURE unmatched (\d+) reads", text, re.M)
    if "BENCH PASS" not in text or not counts or not bound or not unmatched:
        sys.exit(f"measure latency: FAIL, the latency run did not pass or printed no figures, see {run_log}")
    result = {"run": run, "counts": counts, "bounded_reads": int(bound.group(1)), "unmatched": int(unmatched.group(1))}
    with open(args.out, "w") as out:
        json.dump(result, out, indent=1)
    progress(f"fewest {min(counts)} cycles on {counts[min(counts)]} reads, most {max(counts)}, "
             f"bench bound of 5 held on {bound.group(1)} reads")


if __name__ == "__main__":
    main()
