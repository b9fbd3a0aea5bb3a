#!/usr/bin/env python3
# ============================================================================
# budgets.py : derived budgets of the specification
# ============================================================================

import argparse
import concurrent.futures
import math
import os
import random
import re
import subprocess
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Every figure that the specification states is computed from these values.
# --set NAME=VALUE replaces one of them for a what-if run.
INPUTS = {
    # sample path
    "sample_rate_hz":        80e6,
    "latency_limit_ns":      800.0,
    "pad_delay_ns":          10.0,      # assumed, input buffer plus permit pad
    "fir_group_delay_max":   10,

    # events and Ethernet
    "channels":              16,
    "event_samples":         2048,
    "sample_bytes":          2,
    "datagrams":             64,
    "event_header_bytes":    32,
    "preamble_bytes":        8,
    "mac_header_bytes":      14,
    "ip_header_bytes":       20,
    "udp_header_bytes":      8,
    "fcs_bytes":             4,
    "gap_bytes":             12,
    "link_bps":              1e9,
    "event_rate":            1000.0,
    "required_payload_bps":  525e6,

    # capture slots
    "slots":                 3,
    "pre_trigger":           1024,
    "post_trigger":          1024,
    "min_spacing_s":         0.58e-3,
    "random_trigger_rate":   1000.0,
    "random_triggers":       200000,
    "random_seed":           1,

    # SDRAM
    "sdram_words":           2 ** 24,
    "sdram_word_bits":       32,
    "sum_bits":              24,
    "sdram_clock_hz":        100e6,
    "sdram_efficiency":      0.70,
    "windows_per_s":         1e6,
    "row_words":             512,
    "t_rcd":                 2,          # cycles at 100 MHz, assumed part
    "t_rp":                  2,
    "t_wr":                  2,
    "t_rfc":                 7,
    "refresh_interval_s":    64e-3 / 8192,
    "span_required_s":       1.0,
    "dump_late_s":           16e-3,
    "post_dump_limit_s":     32e-3,

    # device
    "device_luts":           83640,
    "device_flops":          83640,
    "device_ebr":            208,
    "device_mult":           156,
    "lut_target":            0.80,
    "region_luts":           25584,      # smallest stripe region of the floorplan

    # estimates of the parts without RTL
    "dynamic_voters":        3.0,        # LUT4 per dynamic bit
    "setting_cost":          3.0,        # LUT4 per setting bit, voter in the consumer

    # second review recount, kept for the design review
    "requirements_base":     50000,
    "setting_cost_plan":     2.5,
    "review_setting_bits":   3150,
    "review_dynamic_bits":   2300,
    "review_timing_luts":    3000,
    "review_other_luts":     10500,      # event builder, network, recorder

    # sample clock monitor of the permit unit
    "ctrl_clock_hz":         50e6,
    "monitor_divider":       4,          # sample_clk cycles per toggle change
    "monitor_window":        1280,       # ctrl_clk cycles
    "monitor_band_low":      510,
    "monitor_band_high":     514,
    "monitor_offset":        0.01,
    "monitor_target_s":      1e-6,

    # configuration
    "config_frames":         13294,
    "frame_bits":            1136,
    "image_region_bytes":    2 * 2 ** 20,
    "config_clock_hz":       62e6,
}

# Units whose RTL exists, from the statistics of python3 flow/synth_units.py
# (build/synth/units/<module>.stat: read_slang --best-effort-hierarchy,
# synth_ecp5 -nowidelut), run on commit fb910c3. Every figure is per instance. Refresh
# the rows with --synthesis.
#   instances, LUT4, CCU2C, flops, EBR, MULT18, LUT4 and CCU2C of copy a,
#   flops of copy a
SYNTHESIZED = {
    "adc_capture":     (2,  5236,   193,  3997,     0,     0,  1036,   627),
    "channel_proc":    (16,   634,   243,   827,     0,     6,    62,    30),
    "sample_regs":     (1,  8925,    32,  8775,     0,     0,   408,  2753),
    "permit":          (1,   463,    57,   210,     0,     0,   191,    70),
    "timing_trigger":  (1,  2935,   290,  1980,     1,     0,   769,   389),
    "capture_buffers": (1,  5110,   193,  2589,    96,     0,   571,   181),
    "event_builder":   (1,  2858,   244,  1718,     4,     0,   756,   297),
    "net":             (1,  5637,   610,  4791,     6,     0,   774,   583),
    "control_top":     (1,  4234,   253,  3511,     2,     0,   880,   605),
    "clock_gen":       (1,     1,     0,     0,     0,     0,     0,     0),
}

# The whole linked blm_top of the same run (build/synth/utilization.txt):
# LUT4, CCU2C, flops, EBR, MULT18
LINKED = (50823, 5953, 44801, 109, 96)

# Units that are still being reduced; their figures are the current ones.
IN_PROGRESS = ("adc_capture", "net")

# Parts without RTL. The recorder takes the requirements' one-copy figure, and
# the flash and boot part of the control unit an assumed one. Half of it is
# counted as control logic in three copies, with three voters per dynamic bit
# and the setting cost per setting bit.
#   one copy LUT4, dynamic bits, setting bits, EBR, flops of one copy
ESTIMATED = {
    "pm_recorder":     (3000, 190, 18, 6, 800),
    # boot, reload and soft error counts 48, trial watchdog 32, boot record
    # sequence 16, flash sequencer, counters and address 44, reload pulse 6,
    # primary state and flags 6, status 8
    "flash_boot":      (1000, 160,  0, 0, 300),
}

# Cost probes behind the per-bit figures of the specification, synthesized
# with the same settings. Each is a top module and its source text.
PROBES = {
    "tmr_setting, 32 bits": ("probe_setting", """
module probe_setting (input logic clk, input logic [2:0] write, input logic [31:0] data,
  input logic [2:0] scrub, output logic [31:0] consumer);
  logic [31:0] q [3];
  tmr_setting #(.WIDTH(32)) setting (.clk, .write, .write_data('{data, data, data}), .scrub, .q);
  tmr_vote #(.WIDTH(32)) vote (.a(q[0]), .b(q[1]), .c(q[2]), .q(consumer));
endmodule
""", 32),
    "tmr_scrub_timer, 16 bits": ("probe_timer", """
module probe_timer (input logic clk, input logic [2:0] reset, output logic [2:0] scrub);
  tmr_scrub_timer #(.BITS(16)) timer (.clk, .reset, .scrub);
endmodule
""", 16),
    "one counter, 16 bits": ("probe_counter", """
module probe_counter (input logic clk, input logic reset, output logic scrub);
  logic [15:0] count;
  always_ff @(posedge clk or posedge reset) if (reset) count <= '0; else count <= count + 1'b1;
  assign scrub = count == '1;
endmodule
""", 16),
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
class Budget:
    def __init__(self):
        self.sections = []
        self.limits = []

    def section(self, title):
        self.sections.append((title, []))

    def figure(self, label, text, quoted=True, row=None):
        # row: cells of the table row that must state the figure, a cell
        # ending in "..." being matched as a prefix
        self.sections[-1][1].append((label, text, row if row else quoted))

    def limit(self, name, ok, detail, kind="budget"):
        self.limits.append((name, ok, detail, kind))


def thousands(value):
    return f"{value:,.0f}"


def rtl_constants(path, names):
    # integer localparams, each a number or a sum of earlier ones
    text = (Path(__file__).resolve().parent.parent / path).read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        terms = [t.strip() for t in expression.split("+")]
        if all(t.isdigit() or t in values for t in terms):
            values[name] = sum(int(t) if t.isdigit() else values[t] for t in terms)
    missing = [n for n in names if n not in values]
    if missing:
        raise SystemExit(f"{path}: cannot read {', '.join(missing)}")
    return [values[n] for n in names]


def latency(budget, p):
    period_ns = 1e9 / p["sample_rate_hz"]
    align, = rtl_constants("rtl/capture/adc_capture_pkg.sv", ["ALIGN_LATENCY"])
    baseline, fir, compare, permit = rtl_constants(
        "rtl/channel/channel_pkg.sv",
        ["BASELINE_STAGES", "FIR_STAGES", "COMPARE_STAGES", "PERMIT_STAGES"])
    stages = [
        ("pins to sample_data", "Pins to", 7, align),
        ("baseline subtraction", "Baseline subtraction", 2, baseline),
        ("FIR pipeline", "FIR pipeline", 6, fir),
        ("compare, channel OR, permit register, pad vote", "Compare, channel OR", 4, compare + permit),
    ]
    planned = sum(plan for _, _, plan, _ in stages)
    fixed = sum(rtl for _, _, _, rtl in stages)
    worst = fixed + p["fir_group_delay_max"]
    limit_cycles = p["latency_limit_ns"] / period_ns
    budget.section("Pin-to-permit latency")
    for label, row_start, plan, rtl in stages:
        budget.figure(f"{label}, plan {plan}", f"{rtl} cycles",
                      row=[row_start + "...", str(plan), str(rtl)])
    budget.figure("fixed count, plan", f"{planned} cycles", quoted=False,
                  row=["Fixed count", str(planned), f"{fixed}"])
    budget.figure("fixed count", f"{fixed} cycles")
    budget.figure("fixed count, time", f"{fixed * period_ns:.1f} ns")
    budget.figure("worst FIR group delay", f"{p['fir_group_delay_max']} cycles", quoted=False)
    budget.figure("worst coefficient set", f"{worst} cycles")
    budget.figure("worst coefficient set, time", f"{worst * period_ns:.1f} ns")
    budget.figure("with pad delays", f"{worst * period_ns + p['pad_delay_ns']:.1f} ns")
    budget.figure("limit", f"{limit_cycles:.0f} cycles")
    budget.figure("spare", f"{limit_cycles - worst:.0f} cycles")
    budget.limit("latency", worst * period_ns + p["pad_delay_ns"] <= p["latency_limit_ns"],
                 f"{worst * period_ns + p['pad_delay_ns']:.1f} ns over {p['latency_limit_ns']} ns")


def ethernet(budget, p):
    payload = p["channels"] * p["event_samples"] * p["sample_bytes"]
    per_datagram = payload // p["datagrams"]
    udp_payload = per_datagram + p["event_header_bytes"]
    wire = (p["preamble_bytes"] + p["mac_header_bytes"] + p["ip_header_bytes"]
            + p["udp_header_bytes"] + udp_payload + p["fcs_bytes"] + p["gap_bytes"])
    event_wire = wire * p["datagrams"]
    wire_bps = event_wire * 8 * p["event_rate"]
    payload_bps = payload * 8 * p["event_rate"]
    event_time = event_wire * 8 / p["link_bps"]
    budget.section("Ethernet")
    budget.figure("samples per event", thousands(payload) + " bytes")
    budget.figure("UDP payload per datagram", thousands(udp_payload) + " bytes")
    budget.figure("datagram on the wire", thousands(wire) + " bytes")
    budget.figure("event on the wire", thousands(event_wire) + " bytes")
    budget.figure("wire rate at the event rate", f"{wire_bps / 1e6:.1f} Mb/s")
    budget.figure("link share", f"{100 * wire_bps / p['link_bps']:.1f}%")
    budget.figure("sample payload rate", f"{payload_bps / 1e6:.1f} Mb/s")
    budget.figure("link time per event", f"{event_time * 1e3:.3f} ms")
    budget.limit("ethernet", wire_bps <= p["link_bps"], "wire rate over the link")
    budget.limit("payload", abs(payload_bps - p["required_payload_bps"]) <= 0.01 * p["required_payload_bps"],
                 f"payload {payload_bps / 1e6:.1f} Mb/s differs from the required figure")
    return event_time


def slot_run(arrivals, service, post, pre, slots):
    # A trigger is taken when the filling slot has its pre-trigger samples, no
    # event is in its post-trigger part, and a free slot remains to fill after
    # the freeze. A slot is freed when its last datagram has left.
    releases = []
    link_free = 0.0
    fill_start = -pre
    freeze = -math.inf
    taken = 0
    for time in arrivals:
        if time < freeze or time < fill_start + pre:
            continue
        releases = [r for r in releases if r > time]
        held = sum(1 for r in releases if r > time + post)
        if held + 1 > slots - 1:
            continue
        freeze = time + post
        start = max(freeze, link_free)
        link_free = start + service
        releases.append(link_free)
        fill_start = freeze
        taken += 1
    return taken


def slots(budget, p, event_time):
    period = 1 / p["sample_rate_hz"]
    rate = p["random_trigger_rate"]
    fill = p["event_samples"] * period
    pre = p["pre_trigger"] * period
    post = p["post_trigger"] * period
    idle = math.exp(-rate * event_time)
    analytic = 1 / (event_time + idle / rate)

    generator = random.Random(p["random_seed"])
    arrivals = []
    time = 0.0
    for _ in range(int(p["random_triggers"])):
        time += generator.expovariate(rate)
        arrivals.append(time)
    no_dead = slot_run(arrivals, event_time, 0.0, 0.0, p["slots"]) / time
    with_dead = slot_run(arrivals, event_time, post, pre, p["slots"]) / time

    spacing = p["min_spacing_s"]
    even = [spacing * (i + 1) for i in range(20000)]
    even_taken = slot_run(even, event_time, post, pre, p["slots"])
    holdoff = spacing * p["sample_rate_hz"]

    budget.section("Capture slots and trigger spacing")
    budget.figure("slot fill time", f"{fill * 1e6:.1f} us")
    budget.figure("pre-trigger and post-trigger time", f"{pre * 1e6:.1f} us")
    budget.figure("no free slot after a departure, exp(-rate x time)", f"{idle:.3f}")
    budget.figure("random triggers, analytic", f"{analytic:.0f} events/s")
    budget.figure("random triggers, analytic loss", f"{100 * (1 - analytic / rate):.1f}%")
    budget.figure("random triggers, simulated without dead time", f"{no_dead:.0f} events/s", quoted=False)
    budget.figure("random triggers, simulated with slot dead time", f"{with_dead:.0f} events/s")
    budget.figure("random triggers, simulated loss", f"{100 * (1 - with_dead / rate):.1f}%")
    budget.figure("minimum spacing for every event", f"{spacing * 1e3:.2f} ms")
    budget.figure("hold-off for that spacing", thousands(holdoff) + " samples")
    budget.limit("slot model", abs(no_dead - analytic) <= 0.01 * analytic,
                 f"simulation {no_dead:.0f} against analytic {analytic:.0f}")
    budget.limit("spacing", even_taken == len(even),
                 f"{len(even) - even_taken} of {len(even)} evenly spaced triggers lost")
    budget.limit("spacing margin", spacing >= event_time, "spacing under one event time")


def sdram(budget, p):
    words_per_s = p["channels"] * p["windows_per_s"]
    write_bps = words_per_s * p["sdram_word_bits"]
    sum_bps = words_per_s * p["sum_bits"]
    available = p["sdram_word_bits"] * p["sdram_clock_hz"] * p["sdram_efficiency"]
    cycles_per_window = p["sdram_clock_hz"] / p["windows_per_s"]
    windows_per_row = p["row_words"] // p["channels"]
    row_change = p["t_wr"] + p["t_rp"] + p["t_rcd"]
    refresh = p["t_wr"] + p["t_rp"] + p["t_rfc"] + p["t_rcd"]
    refresh_cycles = p["refresh_interval_s"] * p["sdram_clock_hz"]
    busy = (p["channels"] / cycles_per_window + row_change / (windows_per_row * cycles_per_window)
            + refresh / refresh_cycles)
    span = p["sdram_words"] / words_per_s
    post_limit = span - p["span_required_s"] - p["dump_late_s"]
    kept = span - p["post_dump_limit_s"] - p["dump_late_s"]
    budget.section("SDRAM")
    budget.figure("words written", f"{words_per_s / 1e6:.0f} Mwords/s")
    budget.figure("write rate with check bits", f"{write_bps / 1e6:.0f} Mb/s")
    budget.figure("sum rate without check bits", f"{sum_bps / 1e6:.0f} Mb/s")
    budget.figure("available at the stated efficiency", thousands(available / 1e6) + " Mb/s")
    budget.figure("share of the available rate", f"{100 * write_bps / available:.1f}%")
    budget.figure("refresh interval", f"{refresh_cycles:.0f} cycles")
    budget.figure("bus busy, writes, row changes and refresh", f"{100 * busy:.1f}%")
    budget.figure("span of the whole memory", f"{span:.4f} s")
    budget.figure("largest post-dump count for the required span", f"{post_limit * 1e3:.3f} ms")
    budget.figure("post-dump limit", f"{p['post_dump_limit_s'] * 1e3:.0f} ms", quoted=False)
    budget.figure("span kept before a late dump at the limit", f"{kept:.4f} s")
    budget.limit("sdram rate", write_bps <= available, "write rate over the available rate")
    budget.limit("post-dump", p["post_dump_limit_s"] <= post_limit, "post-dump limit too large")


def lut4(luts, carries):
    return luts + 2 * carries


def resources(budget, p):
    rows = []
    for name, (count, luts, carries, flops, ebr, mult, copy_luts, copy_flops) in SYNTHESIZED.items():
        source = "current" if name in IN_PROGRESS else "synthesized"
        rows.append((name, count, source, count * lut4(luts, carries), count * flops, count * ebr,
                     count * mult, count * copy_luts))
    built = sum(r[3] for r in rows)
    linked = lut4(LINKED[0], LINKED[1])
    for name, (one_copy, dynamic, setting, ebr, flops) in ESTIMATED.items():
        control = one_copy / 2
        luts = (one_copy + 2 * control + p["dynamic_voters"] * dynamic
                + p["setting_cost"] * setting)
        rows.append((name, 1, "estimated", luts, flops + 3 * (dynamic + setting) - dynamic - setting,
                     ebr, 0, control + p["dynamic_voters"] / 3 * dynamic + setting))

    estimated = sum(r[3] for r in rows if r[2] == "estimated")
    total = linked + estimated
    flops = LINKED[2] + sum(r[4] for r in rows if r[2] == "estimated")
    ebr = LINKED[3] + sum(r[5] for r in rows if r[2] == "estimated")
    mult = LINKED[4]
    target = p["lut_target"] * p["device_luts"]
    one_copy = sum(r[7] for r in rows)
    one_copy_flops = sum(m[0] * m[7] for m in SYNTHESIZED.values())

    budget.section("Resources, three copies counted")
    width = max(len(r[0]) for r in rows)
    for name, count, source, luts, unit_flops, unit_ebr, unit_mult, _ in rows:
        budget.figure(f"{name:<{width}} x{count:<3d} {source:11s}", thousands(luts) + " LUT4",
                      row=[f"``{name}``", str(count), source, thousands(luts), thousands(unit_flops),
                           str(unit_ebr), str(unit_mult)])
    budget.figure("units synthesized", thousands(built) + " LUT4", quoted=False)
    budget.figure("top level glue", thousands(linked - built) + " LUT4")
    budget.figure("linked image", thousands(linked) + " LUT4")
    budget.figure("linked image, share", f"{100 * linked / p['device_luts']:.1f}%")
    budget.figure("linked image, flops", thousands(LINKED[2]))
    budget.figure("linked image, EBR", f"{LINKED[3]} of {p['device_ebr']}")
    budget.figure("parts without RTL", thousands(estimated) + " LUT4")
    budget.figure("projected image", thousands(total) + " LUT4")
    budget.figure("projected image, share", f"{100 * total / p['device_luts']:.1f}%")
    budget.figure("target", thousands(target) + " LUT4")
    budget.figure("over the target" if total > target else "under the target",
                  thousands(abs(total - target)) + " LUT4")
    budget.figure("projected flops", thousands(flops))
    budget.figure("projected flop share", f"{100 * flops / p['device_flops']:.1f}%")
    budget.figure("projected EBR", f"{ebr} of {p['device_ebr']}")
    budget.figure("MULT18X18D", f"{mult} of {p['device_mult']}")
    budget.figure("one copy, projected", thousands(one_copy) + " LUT4")
    budget.figure("one copy, share of the smallest region", f"{100 * one_copy / p['region_luts']:.0f}%")
    budget.figure("one copy, synthesized flops", thousands(one_copy_flops))

    base = p["requirements_base"]
    review = (base + p["review_setting_bits"] * p["setting_cost_plan"]
              + p["review_dynamic_bits"] * p["dynamic_voters"] + 2 * p["review_timing_luts"])
    review_all = review + p["review_other_luts"]
    budget.figure("second review, timing copies only", thousands(review) + " LUT4", quoted=False)
    budget.figure("second review, with half of three units as control", thousands(review_all) + " LUT4",
                  quoted=False)
    budget.figure("second review, share", f"{100 * review_all / p['device_luts']:.1f}%", quoted=False)

    budget.limit("region", one_copy <= p["region_luts"], "a copy larger than its region", kind="target")
    budget.limit("luts", total <= target, f"{total:,.0f} LUT4 over the target of {target:,.0f}", kind="target")
    budget.limit("device", total <= p["device_luts"], f"{total:,.0f} LUT4 over the device", kind="target")
    budget.limit("ebr", ebr <= p["device_ebr"], "EBR over the device", kind="target")
    budget.limit("mult", mult <= p["device_mult"], "MULT18X18D over the device", kind="target")


def clock_monitor(budget, p):
    changes_hz = p["sample_rate_hz"] / p["monitor_divider"]
    window_s = p["monitor_window"] / p["ctrl_clock_hz"]
    nominal = changes_hz * window_s
    flagged = (p["monitor_band_high"] + 2 - nominal) / nominal
    detection = 2 * window_s
    in_target = changes_hz * p["monitor_target_s"]
    budget.section("Sample clock monitor")
    budget.figure("ctrl_clk cycles per toggle change", f"{p['ctrl_clock_hz'] / changes_hz:.1f}")
    budget.figure("changes per window", f"{nominal:.0f}")
    budget.figure("window", f"{window_s * 1e6:.1f} us")
    budget.figure("offset always flagged", f"{100 * flagged:.2f}%")
    budget.figure("detection of the offset", f"{detection * 1e6:.1f} us")
    budget.figure("changes in the target time", f"{in_target:.0f}")
    budget.figure("resolution in the target time", f"{100 / in_target:.0f}%")
    budget.limit("monitor", flagged <= p["monitor_offset"] and detection <= p["monitor_target_s"],
                 f"+-{100 * p['monitor_offset']:.0f}% flagged in {detection * 1e6:.1f} us, "
                 f"not {p['monitor_target_s'] * 1e6:.0f} us", kind="target")


def configuration(budget, p):
    image_bytes = p["config_frames"] * p["frame_bits"] / 8
    load_time = image_bytes * 8 / p["config_clock_hz"]
    budget.section("Configuration")
    budget.figure("frame data of the LFE5U-85F", thousands(image_bytes) + " bytes")
    budget.figure("image region", thousands(p["image_region_bytes"]) + " bytes")
    budget.figure("load time, one data line", f"{load_time:.2f} s")
    budget.limit("image", image_bytes < p["image_region_bytes"], "image larger than its region")


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
def stat_blocks(text):
    parts = re.split(r"^=== (.*) ===$", text, flags=re.M)
    return list(zip(parts[1::2], parts[2::2]))


def cell_count(body, cell):
    found = re.search(r"^\s+(\d+)\s+" + cell + r"\s*$", body, re.M)
    return int(found.group(1)) if found else 0


def luts_of(body):
    return lut4(cell_count(body, "LUT4"), cell_count(body, "CCU2C"))


def probe(root, name, top, text):
    build = root / "build" / "docs" / "probes"
    build.mkdir(parents=True, exist_ok=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    files = [f"{datdir}/ecp5/cells_bb.v", "rtl/common/blm_pkg.sv"]
    files += sorted(str(f.relative_to(root)) for f in (root / "rtl" / "tmr").glob("*.sv"))
    source = build / f"{top}.sv"
    source.write_text(text)
    files.append(str(source))
    stat = build / f"{top}.stat"
    script = (f"read_slang --best-effort-hierarchy --top {top} {' '.join(files)}; "
              f"synth_ecp5 -nowidelut -top {top}; tee -q -o {stat} stat")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=root, capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=1800)
    if result.returncode != 0:
        raise RuntimeError(f"{name}: yosys failed\n{result.stderr[-2000:]}")
    blocks = stat_blocks(stat.read_text())
    total = [luts_of(body) for module, body in blocks if module == "design hierarchy" or len(blocks) == 1]
    if not total:
        raise RuntimeError(f"{name}: no hierarchy total in {stat}")
    first_copy = sum(luts_of(body) for module, body in blocks
                     if re.search(r"copy_a$", module) or module.endswith("g_copy[0].copy"))
    return total[0], first_copy


def measure():
    root = Path(__file__).resolve().parent.parent
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(PROBES)) as pool:
        probes = {name: pool.submit(probe, root, name, top, text) for name, (top, text, _) in PROBES.items()}
        for name, (_, _, bits) in PROBES.items():
            try:
                luts, first_copy = probes[name].result()
            except (RuntimeError, subprocess.SubprocessError, OSError) as error:
                print(f"FAIL {error}")
                failed = True
                continue
            print(f"  {name:<36} {luts / bits:5.2f} LUT4 per bit, "
                  f"{(luts - first_copy) / bits:5.2f} above one copy")
    return 1 if failed else 0


def unit_figures(stat):
    # whole unit from its hierarchy total, copy a from every module at or
    # below a copy_a instance
    blocks = stat_blocks(stat.read_text())
    total = [body for module, body in blocks if module == "design hierarchy" or len(blocks) == 1]
    if not total:
        raise RuntimeError(f"no hierarchy total in {stat}")
    body = total[0]
    copy = [b for module, b in blocks if re.search(r"(^|[.$])copy_a($|\.)", module)]
    return (cell_count(body, "LUT4"), cell_count(body, "CCU2C"), cell_count(body, "TRELLIS_FF"),
            cell_count(body, "DP16KD"), cell_count(body, "MULT18X18D"),
            sum(luts_of(b) for b in copy), sum(cell_count(b, "TRELLIS_FF") for b in copy))


def synthesis(folder):
    # compare the tables with the statistics of a synthesis run
    differences = 0
    for name, row in SYNTHESIZED.items():
        stat = folder / "units" / f"{name}.stat"
        try:
            figures = unit_figures(stat)
        except (RuntimeError, OSError) as error:
            print(f"FAIL   {name}: {error}")
            differences += 1
            continue
        line = f'    "{name + chr(34) + ":":<18}({row[0]}, ' + ", ".join(f"{v:5d}" for v in figures) + "),"
        if tuple(row[1:]) != figures:
            print(f"{line}    differs from {tuple(row[1:])}")
            differences += 1
        else:
            print(line)
    try:
        linked = stat_blocks((folder / "utilization.txt").read_text())
        body = [b for module, b in linked if module == "design hierarchy"][0]
        figures = (cell_count(body, "LUT4"), cell_count(body, "CCU2C"), cell_count(body, "TRELLIS_FF"),
                   cell_count(body, "DP16KD"), cell_count(body, "MULT18X18D"))
    except (OSError, IndexError) as error:
        print(f"FAIL   linked image: {error}")
        return 1
    print(f"LINKED = {figures}" + ("" if figures == LINKED else f"    differs from {LINKED}"))
    differences += figures != LINKED
    print("tables agree with the run" if not differences else f"FAIL   {differences} rows differ")
    return 1 if differences else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--check", metavar="SPEC", help="fail unless SPEC states every figure")
    parser.add_argument("--targets", action="store_true",
                        help="fail when a resource target is missed")
    parser.add_argument("--measure", action="store_true",
                        help="synthesize the cost probes and print their figures")
    parser.add_argument("--synthesis", nargs="?", const="build/synth", metavar="FOLDER",
                        help="compare the resource tables with a run of flow/synth_units.py")
    args = parser.parse_args()

    if args.measure:
        return measure()
    if args.synthesis:
        return synthesis(Path(__file__).resolve().parent.parent / args.synthesis)

    values = dict(INPUTS)
    for item in args.set:
        name, _, text = item.partition("=")
        if name not in values or not text:
            parser.error(f"unknown input or missing value: {item}")
        values[name] = float(text)

    budget = Budget()
    latency(budget, values)
    event_time = ethernet(budget, values)
    slots(budget, values, event_time)
    sdram(budget, values)
    resources(budget, values)
    clock_monitor(budget, values)
    configuration(budget, values)

    rule = "-" * 78
    for title, figures in budget.sections:
        print(rule)
        print(title)
        print(rule)
        width = max(len(label) for label, _, _ in figures)
        for label, text, _ in figures:
            print(f"  {label:<{width}}  {text:>16}")
        print()

    failures = 0
    for name, ok, detail, kind in budget.limits:
        if ok:
            print(f"met    {name}")
        elif kind == "target" and not args.targets:
            print(f"missed {name}: {detail}")
        else:
            print(f"FAIL   {name}: {detail}")
            failures += 1

    if args.check:
        flat = re.sub(r"\s+", " ", Path(args.check).read_text())
        for title, figures in budget.sections:
            for label, text, quoted in figures:
                if isinstance(quoted, list):
                    cells = [re.escape(c[:-3]) + r"[^*]*?" if c.endswith("...") else re.escape(c)
                             for c in quoted]
                    stated = re.search(r"\* - " + r" - ".join(cells) + r"(?= \* | [^-]|$)", flat)
                else:
                    stated = not quoted or text in flat
                if not stated:
                    print(f"FAIL   not in {args.check}: {title}, {label}: {text}")
                    failures += 1
        if not failures:
            print(f"{args.check} states every figure")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
