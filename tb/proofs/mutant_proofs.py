#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")

# kit cells of the reset synchronizers, as their Liberty functions give them
CELLS = """module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""


def rtl(name):
    with open(os.path.join(RTL, name)) as handle:
        return handle.read()


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit("FAIL: %r found %d times, the RTL has moved" % (old, text.count(old)))
    return text.replace(old, new)


def connections(body):
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth, index = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        ports[match.group(1)] = body[match.end():index - 1].strip()
    return ports


def open_gates(text):
    # An npd_clock_gate latches its enable while the clock is low, so in functional mode
    # (test_en low) the flops behind it act as flops with that enable on the ungated clock.
    # The rewrite keeps the proofs to one clock edge per domain.
    for match in list(re.finditer(r"npd_clock_gate\s+\w+\s*\((.*?)\);", text, re.S)):
        ports = connections(match.group(1))
        text = text.replace(match.group(0), "")
        text, count = re.subn(r"@\(posedge %s\)\s*begin" % re.escape(ports["gclk"]),
                              "@(posedge %s) if ((%s) | (%s)) begin" % (ports["clk"], ports["en"], ports["rst"]),
                              text)
        if not count:
            raise SystemExit("FAIL: no flop found behind %s" % ports["gclk"])
    return text


def rename(text, old, new):
    return replace_once(text, "module %s" % old, "module %s" % new)


def cfar_files(bad):
    design = open_gates(rtl("npd_cfar.sv"))
    mutant = replace_once(design, "assign slot_shift = head_retire & hold_valid[i+1];",
                          "assign slot_shift = head_retire & ((i == 1) ? 1'b1 : hold_valid[i+1]);")
    if bad:
        mutant = replace_once(mutant, "assign head_hit = hold_sum[0] >= run_thresh;",
                              "assign head_hit = hold_sum[0] > run_thresh;")
    with open(os.path.join(HERE, "cfar_miter.sv")) as handle:
        miter = handle.read()
    return {
        "npd_pkg.sv": rtl("npd_pkg.sv"),
        "gold.sv": rename(design, "npd_cfar", "gold"),
        "mutant.sv": rename(mutant, "npd_cfar", "mutant"),
        "cfar_miter.sv": miter,
    }


def fifo_files(loosen=None):
    fifo = open_gates(rtl("npd_report_fifo.sv"))
    fifo = replace_once(fifo, "  input  logic                    rd_pop\n);",
                        "  input  logic                    rd_pop,\n  output logic [4:0]              rd_gray_probe\n);")
    fifo = fifo.rstrip()[:-len("endmodule")] + "  assign rd_gray_probe = rd_gray;\n\nendmodule\n"
    with open(os.path.join(HERE, "fifo_reset_check.v")) as handle:
        check = handle.read()
    if loosen == "reset":
        check = replace_once(check, " && core_pin_noc >= 12", "")
        check = replace_once(check, " && noc_pin_noc >= 12", "")
    elif loosen == "ratio":
        check = replace_once(check, "always @* if (SCAN_MODE) assume", "always @* if (1'b0) assume")
    return {
        "npd_pkg.sv": rtl("npd_pkg.sv"),
        "npd_sync.sv": rtl("npd_sync.sv"),
        "npd_reset_sync.sv": rtl("npd_reset_sync.sv"),
        "npd_report_port.sv": rtl("npd_report_port.sv"),
        "npd_report_fifo.sv": fifo,
        "cells.v": CELLS,
        "fifo_reset_check.v": check,
    }


# mutant 17: bit 2 of need_l0 stuck at 1 in the seed engine's branches below ~seed_busy
SEED_DESIGN = """    end else if (seed_stop | carrier_done) begin
      seed_busy <= 1'b0;
      need_l0 <= '0;
      need_l1 <= '0;
    end else if (row_done) begin
      need_l0 <= '1;
      need_l1 <= '1;
    end else begin
      need_l0 <= left_l0;
      need_l1 <= left_l1;
    end"""

SEED_MUTANT = """    end else if (seed_stop | carrier_done) begin
      seed_busy <= 1'b0;
      need_l0 <= 4'b0100;
      need_l1 <= '0;
    end else if (row_done) begin
      need_l0 <= '1;
      need_l1 <= '1;
    end else begin
      need_l0 <= left_l0 | 4'b0100;
      need_l1 <= left_l1;
    end"""

# the history banks are cut out; only their arbitration matters here
SRAM_STUB = """module npd_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
  assign rdata = '0;
endmodule
"""


def seed_files(mutant, limit, ordered=True):
    ingress = open_gates(rtl("npd_ingress.sv"))
    if mutant:
        ingress = replace_once(ingress, SEED_DESIGN, SEED_MUTANT)
    with open(os.path.join(HERE, "seed_bound_check.sv")) as handle:
        check = handle.read()
    check = replace_once(check, "parameter int LIMIT = 75", "parameter int LIMIT = %d" % limit)
    if not ordered:
        check = replace_once(check, "parameter bit ORDERED = 1", "parameter bit ORDERED = 0")
    return {
        "npd_pkg.sv": rtl("npd_pkg.sv"),
        "npd_ingress.sv": ingress,
        "npd_history.sv": open_gates(rtl("npd_history.sv")),
        "sram_stub.sv": SRAM_STUB,
        "seed_bound_check.sv": check,
    }


SEED_SCRIPT = """read_slang npd_pkg.sv npd_ingress.sv npd_history.sv sram_stub.sv seed_bound_check.sv --top seed_bound_check
prep -top seed_bound_check
flatten
setundef -zero -init
opt_clean
"""

CFAR_SCRIPT = """read_slang npd_pkg.sv gold.sv mutant.sv cfar_miter.sv --top cfar_miter
prep -top cfar_miter
flatten
setundef -zero -init
opt_clean
"""

FIFO_SCRIPT = """read_slang npd_pkg.sv npd_sync.sv npd_reset_sync.sv npd_report_port.sv npd_report_fifo.sv cells.v --top npd_report_fifo --top npd_reset_sync --top npd_report_port
read_verilog -formal fifo_reset_check.v
chparam -set SCAN_MODE {scan} fifo_reset_check
prep -top fifo_reset_check
flatten
setundef -zero -init
opt_clean
"""


def sby_file(files, script, mode, multiclock):
    options = ["mode %s" % mode]
    if multiclock:
        options.append("multiclock on")
    if mode == "cover":
        options.append("depth 120")
    engine = "abc pdr" if mode == "prove" else "smtbmc yices"
    return "[options]\n%s\n\n[engines]\n%s\n\n[script]\n%s\n[files]\n%s\n" % (
        "\n".join(options), engine, script, "\n".join(sorted(files)))


# Busy cycles of the seed engine for one carrier, at most, against any ordered stream. The
# specification allows 100 cycles from the enable, which leaves 98 busy cycles (one cycle to
# take the enable, one to start, one to set carrier_ready).
SEED_DESIGN_LIMIT = 72
SEED_MUTANT_LIMIT = 73


# name, files, script, mode, multiclock
def proofs(bad):
    cfar = cfar_files(bad)
    if bad:
        # resets too short for clk_noc, test mode with clocks of any ratio, a seeding bound one
        # cycle short of the mutant's worst case, and a stream that ignores the order rule
        return [("cfar_slot_shift", cfar, CFAR_SCRIPT, "prove", False),
                ("fifo_reset", fifo_files("reset"), FIFO_SCRIPT.format(scan=0), "prove", True),
                ("fifo_reset_test_mode", fifo_files("ratio"), FIFO_SCRIPT.format(scan=1), "prove", True),
                ("seed_bound_mutant", seed_files(True, SEED_MUTANT_LIMIT - 1), SEED_SCRIPT, "prove", False),
                ("seed_bound_unordered", seed_files(True, 98, ordered=False), SEED_SCRIPT, "prove", False)]
    fifo = fifo_files()
    return [("cfar_slot_shift", cfar, CFAR_SCRIPT, "prove", False),
            ("fifo_reset", fifo, FIFO_SCRIPT.format(scan=0), "prove", True),
            ("fifo_reset_test_mode", fifo, FIFO_SCRIPT.format(scan=1), "prove", True),
            ("fifo_reset_cover", fifo, FIFO_SCRIPT.format(scan=0), "cover", True),
            ("fifo_reset_test_mode_cover", fifo, FIFO_SCRIPT.format(scan=1), "cover", True),
            ("seed_bound_design", seed_files(False, SEED_DESIGN_LIMIT), SEED_SCRIPT, "prove", False),
            ("seed_bound_mutant", seed_files(True, SEED_MUTANT_LIMIT), SEED_SCRIPT, "prove", False)]


def run(out, name, files, script, mode, multiclock, seconds):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for file_name, text in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(sby_file(files, script, mode, multiclock))
    command = ["sby", "-f", "proof.sby"]
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds)
        log = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        log = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
    except FileNotFoundError:
        raise SystemExit("FAIL: sby is not on PATH")
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(log)
    done = [line for line in log.splitlines() if " DONE (" in line]
    if code is None:
        verdict = "TIMEOUT"
    elif code == 0 and done and "DONE (PASS" in done[-1]:
        verdict = "PASS"
    else:
        verdict = "FAIL"
    print("%-28s %-7s %s" % (name, verdict, done[-1].split("] ", 1)[-1] if done else "no verdict in run.log"))
    return verdict


def main(argv=None):
    parser = argparse.ArgumentParser(description="proofs for mutants that no legal stimulus shows")
    parser.add_argument("--out", required=True, help="work folder, outside the checkout")
    parser.add_argument("--selftest", action="store_true",
                        help="run each proof on a planted fault or a loosened assumption, which must fail")
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args(argv)
    out = os.path.abspath(arguments.out)
    if out == ROOT or out.startswith(ROOT + os.sep):
        raise SystemExit("FAIL: --out must lie outside the checkout")

    failed = 0
    for name, files, script, mode, multiclock in proofs(arguments.selftest):
        verdict = run(out, name, files, script, mode, multiclock, arguments.seconds)
        wanted = "FAIL" if arguments.selftest else "PASS"
        if verdict != wanted:
            failed += 1
    if failed:
        print("FAIL: %d of the runs did not end as they should" % failed)
        return 1
    print("bad inputs failed as they should" if arguments.selftest else "all proofs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
