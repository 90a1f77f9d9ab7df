#!/usr/bin/env python3
# ============================================================================
# four_state.py
# Four-state Icarus check of control outputs after reset
# ============================================================================

import argparse
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODELS = [ROOT / "tests" / "models" / "fakeram_models.v",
          ROOT / "tests" / "models" / "kou_cells.v"]
TIMEOUT_S = 600

# Small Verilog bench: both resets, a batch, register reads, a core reset in
# mid-batch, then another batch. Control outputs are checked on every edge of
# their clock from the first reset release on, data outputs while valid.
BENCH = r"""
`timescale 1ns/1ps
module four_state_tb;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg  [255:0] s_ingest_tdata = 256'd0;
    reg          s_ingest_tvalid = 1'b0;
    reg          s_ingest_tlast = 1'b0;
    reg  [0:0]   s_ingest_tuser = 1'b0;
    reg          m_sorted_tready = 1'b1;
    reg  [11:0]  paddr = 12'd0;
    reg          psel = 1'b0;
    reg          penable = 1'b0;
    reg          pwrite = 1'b0;
    reg  [31:0]  pwdata = 32'd0;
    wire         s_ingest_tready;
    wire [255:0] m_sorted_tdata;
    wire [31:0]  m_sorted_tkeep;
    wire [1:0]   m_sorted_tuser;
    wire         m_sorted_tvalid;
    wire         m_sorted_tlast;
    wire [31:0]  prdata;
    wire         pready;
    wire         pslverr;
    wire [15:0]  scan_out;

    integer errors = 0;
    integer checks = 0;
    integer beats = 0;
    reg     checking = 1'b0;
    integer put;
    integer word;

    always #0.625 clk = ~clk;

    initial begin
        #3.3;
        forever #5 pclk = ~pclk;
    end

    sumbel_kou dut (
        .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
        .s_ingest_tdata(s_ingest_tdata), .s_ingest_tvalid(s_ingest_tvalid),
        .s_ingest_tready(s_ingest_tready), .s_ingest_tlast(s_ingest_tlast),
        .s_ingest_tuser(s_ingest_tuser),
        .m_sorted_tdata(m_sorted_tdata), .m_sorted_tkeep(m_sorted_tkeep),
        .m_sorted_tuser(m_sorted_tuser), .m_sorted_tvalid(m_sorted_tvalid),
        .m_sorted_tready(m_sorted_tready), .m_sorted_tlast(m_sorted_tlast),
        .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite),
        .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
    );

    // Control outputs in clk
    always @(negedge clk) begin
        if (checking) begin
            checks = checks + 1;
            if (^{s_ingest_tready, m_sorted_tvalid, m_sorted_tlast, m_sorted_tkeep, m_sorted_tuser, scan_out} === 1'bx) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("X at %0t: tready %b tvalid %b tlast %b tkeep %h tuser %b scan_out %h", $time,
                             s_ingest_tready, m_sorted_tvalid, m_sorted_tlast, m_sorted_tkeep, m_sorted_tuser, scan_out);
                end
            end
            if (m_sorted_tvalid === 1'b1 && ^m_sorted_tdata === 1'bx) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("X at %0t: m_sorted_tdata %h while valid", $time, m_sorted_tdata);
                end
            end
            if (m_sorted_tvalid === 1'b1 && m_sorted_tready) begin
                beats = beats + 1;
            end
        end
    end

    // Control outputs in pclk, read data in a read access phase
    always @(negedge pclk) begin
        if (checking) begin
            if (^{pready, pslverr} === 1'bx) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("X at %0t: pready %b pslverr %b", $time, pready, pslverr);
                end
            end
            if (psel && penable && !pwrite && pready === 1'b1 && ^prdata === 1'bx) begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("X at %0t: prdata %h at offset %h", $time, prdata, paddr);
                end
            end
        end
    end

    // One single-beat put with a 12-byte key
    task send_put(input [55:0] sequence_number, input flush);
        begin
            @(negedge clk);
            s_ingest_tdata = {$random, $random, $random, $random, $random, $random, $random, $random};
            s_ingest_tdata[127:0] = {16'h0040, 8'd12, 40'h12345, 8'h01, sequence_number};
            s_ingest_tvalid = 1'b1;
            s_ingest_tlast = 1'b1;
            s_ingest_tuser = flush;
`ifdef INJECT_X
            if (sequence_number == 56'd3) begin
                s_ingest_tvalid = 1'bx;
            end
`endif
            @(posedge clk);
            while (s_ingest_tready !== 1'b1) begin
                @(posedge clk);
            end
            @(negedge clk);
            s_ingest_tvalid = 1'b0;
        end
    endtask

    task apb_read(input [11:0] address);
        begin
            @(negedge pclk);
            psel = 1'b1;
            penable = 1'b0;
            pwrite = 1'b0;
            paddr = address;
            @(negedge pclk);
            penable = 1'b1;
            @(posedge pclk);
            while (pready !== 1'b1) begin
                @(posedge pclk);
            end
            @(negedge pclk);
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    task send_batch(input integer count);
        begin
            for (put = 0; put < count; put = put + 1) begin
                send_put(put, put == count - 1);
            end
        end
    endtask

    // Watchdog, also for a handshake that never comes
    initial begin
        #50000;
        $display("watchdog: %0d checks, %0d errors", checks, errors);
        $display("FOUR_STATE FAIL");
        $finish;
    end

    initial begin
        // Both resets, 100 ns
        #100;
        rst_n = 1'b1;
        #7;
        presetn = 1'b1;
        checking = 1'b1;
        #200;

        // A batch, the registers, a core reset in mid-batch
        send_batch(40);
        for (word = 0; word < 11; word = word + 1) begin
            apb_read(word * 4);
        end
        send_batch(30);
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
        #80;
        rst_n = 1'b1;
        #100;
        presetn = 1'b0;
        #80;
        presetn = 1'b1;
        #100;
        send_batch(9);
        repeat (3000) @(negedge clk);
        for (word = 0; word < 11; word = word + 1) begin
            apb_read(word * 4);
        end
        $display("%0d checks, %0d output beats, %0d errors", checks, beats, errors);
        if (beats == 0) begin
            $display("no output beat seen");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("FOUR_STATE PASS");
        end else begin
            $display("FOUR_STATE FAIL");
        end
        $finish;
    end

endmodule
"""


def run(inject_x=False, sources=None, keep=None):
    """Build and run the four-state bench; returns (passed, log)"""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return False, f"{tool} not found"
    if sources is None:
        # FOUR_STATE_RTL names another RTL folder, for a copy with a fault in it
        folder = pathlib.Path(os.environ.get("FOUR_STATE_RTL") or ROOT / "rtl")
        sources = sorted(folder.glob("*.v"))
    if not sources:
        return False, "no RTL sources"
    for path in MODELS:
        if not path.exists():
            return False, f"{path} missing"

    with tempfile.TemporaryDirectory(dir=keep) as work:
        work = pathlib.Path(work)
        bench = work / "four_state_tb.v"
        bench.write_text(BENCH)
        image = work / "four_state.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb"]
        if inject_x:
            command.append("-DINJECT_X")
        command += [str(path) for path in sources] + [str(path) for path in MODELS] + [str(bench)]
        build = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
        if build.returncode != 0:
            return False, build.stdout + build.stderr
        try:
            result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                    timeout=TIMEOUT_S, cwd=work)
        except subprocess.TimeoutExpired:
            return False, f"vvp did not finish in {TIMEOUT_S} s"
    log = result.stdout + result.stderr
    lines = [line for line in log.splitlines() if line.strip()]
    passed = (result.returncode == 0
              and any(line == "FOUR_STATE PASS" for line in lines)
              and not any(line == "FOUR_STATE FAIL" for line in lines))
    return passed, log


def test_four_state():
    passed, log = run()
    print(log)
    assert passed, "control outputs unknown after reset, or the simulation did not run"


def main():
    parser = argparse.ArgumentParser(description="Four-state check of control outputs after reset")
    parser.add_argument("--inject-x", action="store_true", help="drive s_ingest_tvalid to X once")
    arguments = parser.parse_args()
    passed, log = run(inject_x=arguments.inject_x)
    print(log.rstrip())
    print("four_state:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
