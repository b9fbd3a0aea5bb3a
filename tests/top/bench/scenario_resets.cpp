// ============================================================================
// scenario_resets.cpp : each clock domain reset alone, in mid-traffic
// ============================================================================

#include <cstdio>

#include "Vblm_top.h"
#include "scenario_list.hpp"
#include "support.hpp"

namespace bench {

namespace {

constexpr uint16_t kAdcStatus  = 0x00;
constexpr uint16_t kScanDwell  = 0x28;
constexpr uint16_t kPhaseState = 0x34;
constexpr uint16_t kLane0      = 0x40;
constexpr uint16_t kEventIp    = card_map::kEventDestinationIp;
constexpr Time     kCtrlPeriod = 20 * kNs;

// ----------------------------------------------------------------------------
// Port watch
// ----------------------------------------------------------------------------
// Checked at every evaluation of the whole scenario: no port or register bus
// of a domain takes a transfer while the domain is in reset (Specification
// 3.3), with the pins that the table of that section names.
struct PortWatch {
  explicit PortWatch(Bench& bench) : bench(bench), probes(bench) {}

  void step() {
    Vblm_top& top = *bench.dut;
    const bool ctrl_edge = probes.ctrl_clk() && !ctrl_last;
    ctrl_last = probes.ctrl_clk();
    if (ctrl_edge) ++ctrl_cycles;

    const bool sample_reset = probes.reset(kDomainSample) & 1;
    const bool eth_reset = probes.reset(kDomainEth) & 1;
    if (sample_reset && probes.reg_valid(kDomainSample)) note("sample register strobe during the sample reset");
    if ((probes.reset(kDomainAdcA) & 1) && probes.reg_valid(kDomainAdcA)) note("ADC A register strobe in reset");
    if ((probes.reset(kDomainAdcB) & 1) && probes.reg_valid(kDomainAdcB)) note("ADC B register strobe in reset");
    if (eth_reset && probes.reg_valid(kDomainEth)) note("eth register strobe during the eth reset");
    if ((probes.reset(kDomainCtrl) & 1) && probes.rx_packet_valid() && probes.rx_packet_ready())
      note("request byte taken during the ctrl reset");
    if (sample_reset && top.permit) note("permit high during the sample reset");
    if ((probes.reset(kDomainAdcA) & 1) && !top.adc_a_spi_csn) note("ADC A serial port active in reset");
    if ((probes.reset(kDomainAdcB) & 1) && !top.adc_b_spi_csn) note("ADC B serial port active in reset");

    // trigger_out low from two sample clock periods into a sample reset
    if (sample_reset) {
      if (sample_reset_since < 0) sample_reset_since = bench.now();
      if (top.trigger_out && bench.now() - sample_reset_since > 25 * kNs) note("trigger_out high in the sample reset");
    } else {
      sample_reset_since = -1;
    }

    // rgmii_tx_ctl low once the frame on the wire is cut, within 100 ns
    if (eth_reset) {
      if (eth_reset_since < 0) eth_reset_since = bench.now();
      if (top.rgmii_tx_ctl && bench.now() - eth_reset_since > 100 * kNs) note("rgmii_tx_ctl high in the eth reset");
    } else {
      eth_reset_since = -1;
    }

    // no domain reset resets the PHY
    if (!top.phy_reset_n && phy_last) note("phy_reset_n fell");
    phy_last = top.phy_reset_n;

    // a bridge access and the bridge's view of its domain, on ctrl_clk
    if (ctrl_edge && watched != kDomainCtrl) {
      const bool in_reset = probes.bridge_sees_reset(watched);
      if (in_reset && !seen_in_reset) seen_in_reset = true;
      if (!in_reset && seen_in_reset && release_cycle < 0) {
        release_cycle = ctrl_cycles;
        release_time = bench.now();
      }
      if (probes.bridge_access(watched) && access_cycle < 0 && armed_for_access) {
        access_cycle = ctrl_cycles;
        access_time = bench.now();
      }
    }
    if (on_release) on_release();
  }

  void note(const std::string& what) {
    if (violations.size() < 20) violations.push_back(format("%.3f us: ", to_ns(bench.now()) / 1000) + what);
  }

  void watch(Domain domain) {
    watched = domain;
    seen_in_reset = false;
    release_cycle = access_cycle = -1;
    release_time = access_time = -1;
    armed_for_access = false;
  }

  Bench&   bench;
  Probes   probes;
  bool     ctrl_last = false;
  int64_t  ctrl_cycles = 0;
  Time     sample_reset_since = -1;
  Time     eth_reset_since = -1;
  bool     phy_last = true;
  std::vector<std::string> violations;

  Domain   watched = kDomainCtrl;
  bool     seen_in_reset = false;
  bool     armed_for_access = false;
  int64_t  release_cycle = -1, access_cycle = -1;
  Time     release_time = -1, access_time = -1;
  std::function<void()> on_release;
};

bool all_ok(const std::optional<blm::Message>& response, size_t count) {
  if (!response || response->operations.size() != count) return false;
  for (const auto& op : response->operations)
    if (op.status != blm::kOpOk) return false;
  return true;
}

// Request bytes of the bench's session, with the next sequence number.
blm::Bytes next_request(Bench& bench, const std::vector<blm::Operation>& operations) {
  blm::Message request;
  request.command = blm::kExecute;
  request.session = bench.session;
  request.sequence = ++bench.sequence;
  request.operations = operations;
  return blm::encode_message(request);
}

std::optional<blm::Message> await_response(Bench& bench, uint32_t sequence, Time timeout = 200 * kUs) {
  std::optional<blm::Message> found;
  bench.run_until([&] {
    while (!bench.host->responses.empty()) {
      const auto message = blm::decode_message(bench.host->responses.front());
      bench.host->responses.pop_front();
      if (message && message->sequence == sequence) {
        found = message;
        return true;
      }
    }
    return false;
  }, timeout);
  return found;
}

// Frames cut by an eth or sample reset end with an inverted frame check and
// leave a gap in the datagram sequence (Specification 3.2). Those two
// problems of the host are expected there, once each.
void forgive_cut_frame(Bench& bench, Report& report, const std::string& where) {
  auto& problems = bench.host->problems;
  int cut = 0;
  for (auto it = problems.begin(); it != problems.end();) {
    if (it->find("bad FCS") != std::string::npos || it->find("datagram sequence") != std::string::npos) {
      ++cut;
      it = problems.erase(it);
    } else {
      ++it;
    }
  }
  report.check(cut <= 2, "at most one cut frame and one sequence gap at the " + where + " reset (" +
                             std::to_string(cut) + " seen)");
}

// The DOMAIN_RESET write. Its answer is the instant from which every
// forked trial below counts.
bool request_reset(Bench& bench, Report& report, Domain domain) {
  const auto response = request_once(bench, {{true, 0, kDomainReset, 1u << domain}});
  return report.check(all_ok(response, 1), format("DOMAIN_RESET bit %.0f written", domain));
}

// ----------------------------------------------------------------------------
// ADC domain, host reset
// ----------------------------------------------------------------------------
// A host reset starts only after the engine has been idle for 2,048 cycles
// and is held for 16, so the bridge sees the domain in reset for about 20
// ctrl_clk cycles. The shortest request takes 24 bytes, one a cycle, before
// its first access, so no register access can meet the reset or its first
// cycle after a host reset. The request below is sent when the reset is seen
// and lands as early as a request can, and that offset is reported.
void adc_host_reset(Bench& bench, PortWatch& watch, Report& report, Domain domain) {
  const int adc = domain == kDomainAdcA ? 0 : 1;
  const uint16_t window = card_map::kAdcWindow[adc];
  const std::string name = adc == 0 ? "ADC A" : "ADC B";
  report.note(name + " reset");

  // kept values to compare after the reset
  const auto tap = bench.read(uint16_t(window + kLane0), report);
  const auto phase = bench.read(uint16_t(window + kPhaseState), report);
  if (!tap || !phase) return;
  if (!bench.rearm(report)) return;
  bench.run_until([&] { return bench.permit(); }, 2 * kUs);

  if (!request_reset(bench, report, domain)) return;
  const blm::Bytes first = next_request(bench, {{false, 0, uint16_t(window + kAdcStatus), 0},
                                                {false, 0, uint16_t(window + kLane0), 0},
                                                {false, 0, uint16_t(window + kPhaseState), 0},
                                                {false, 0, blm::reg::kBlind, 0}});
  bool sent = false;
  watch.watch(domain);
  watch.on_release = [&] {
    if (!sent && (watch.probes.reset(domain) & 1)) {
      bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort, first);
      watch.armed_for_access = true;
      sent = true;
    }
  };
  const auto response = await_response(bench, bench.sequence, 200 * kUs);
  watch.on_release = nullptr;
  report.note(format("  first access %.0f ctrl cycles after the first cycle seen released",
                     double(watch.access_cycle - watch.release_cycle)));

  if (report.check(all_ok(response, 4), name + " first access after the reset executed")) {
    const auto& op = response->operations;
    report.check((op[0].data & 2) != 0, hex("calibration kept, STATUS", op[0].data));
    report.check(op[1].data == *tap, hex("lane 0 tap and position kept, LANE0", op[1].data));
    report.check((op[2].data & 0x1F) == (*phase & 0x1F), hex("kept phase choice and offset, PHASE_STATUS", op[2].data));
    const uint32_t others = adc == 0 ? 0xFF00 : 0x00FF;
    report.check((op[3].data & others) == 0, hex("the other ADC's channels not blind, BLIND", op[3].data));
  }
  report.check(!bench.permit(), name + " reset dropped the permit (blind enabled channels)");
  wait_blind(bench, report, 0, 2 * kMs);
  const auto other = bench.read(uint16_t(card_map::kAdcWindow[1 - adc] + kAdcStatus), report);
  report.check(other && (*other & 1), "the other ADC stayed aligned");

  // the read pointer resumes at the kept offset, so the kept synchronizer
  // raises no alarm (ADC Capture, section 6)
  const auto alarms = bench.read(uint16_t(window + kPhaseState), report);
  report.note(hex("  PHASE_STATUS before", *phase) + hex(", after", alarms ? *alarms : 0));
  report.check(alarms && ((*alarms >> 16) & 0xFF) == ((*phase >> 16) & 0xFF) && !(*alarms & 0x80),
               name + " reset raised no phase alarm (PHASE_STATUS [7] and [23:16])");
}

// ----------------------------------------------------------------------------
// ADC domain held in reset by its clock
// ----------------------------------------------------------------------------
// Long form. ADC A's bit clock stops, the frequency monitor holds the domain
// in reset (Specification 3.1), and an access then gets status 2 with its
// write not executed. When the clock returns the domain is released at the
// end of a frequency window, which a forked scout finds. The scout also
// measures how long a request takes from the wire to the bridge, and the
// request of this run is sent so that it lands in the first cycle after the
// bridge sees the release (Specification 3.4).
void adc_clock_reset(Bench& bench, PortWatch& watch, Report& report) {
  const uint16_t window = card_map::kAdcWindow[0];
  report.note("ADC A held in reset by its stopped bit clock");
  const auto dwell = bench.read(uint16_t(window + kScanDwell), report);
  const auto tap = bench.read(uint16_t(window + kLane0), report);
  if (!dwell || !tap) return;

  bench.adc[0]->dco_stopped = true;
  if (!report.check(bench.run_until([&] { return (watch.probes.reset(kDomainAdcA) & 1) != 0; }, 5 * kMs),
                    "ADC A domain in reset with its clock stopped"))
    return;
  bench.run_for(20 * kUs);
  const auto refused = bench.execute({{true, 0, uint16_t(window + kScanDwell), 5}}, report);
  report.check(refused && refused->operations.size() == 1 && refused->operations[0].status == blm::kOpInReset,
               "ADC A access while in reset answered with status 2");
  bench.adc[0]->dco_stopped = false;

  struct Scout {
    Time release;        // absolute time of the first cycle seen released
    Time latency;        // wire to bridge access, idle engine
    int  done;
  };
  Scout* scout = shared_block<Scout>();
  watch.watch(kDomainAdcA);
  forked(report, [&](Report& own) {
    own.check(bench.run_until([&] { return watch.release_cycle >= 0; }, 5 * kMs), "scout saw the release");
    scout->release = watch.release_time;
    watch.armed_for_access = true;
    const Time sent = bench.now();
    bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort,
                         next_request(bench, {{false, 0, uint16_t(window + kAdcStatus), 0}}));
    own.check(await_response(bench, bench.sequence).has_value(), "scout request answered");
    scout->latency = watch.access_time - sent;
    scout->done = watch.access_time > 0;
  });
  if (!report.check(scout->done == 1, "scout found the release and the request latency")) return;
  report.note(format("  release seen %.1f us after the clock returned, request latency %.0f ns",
                     to_ns(scout->release - bench.now()) / 1000, to_ns(scout->latency)));

  Time send_at = scout->release - scout->latency;
  bench.run_for(send_at - bench.now() - 5 * kUs);
  const std::vector<blm::Operation> first = {{false, 0, uint16_t(window + kAdcStatus), 0},
                                             {false, 0, uint16_t(window + kScanDwell), 0},
                                             {false, 0, uint16_t(window + kLane0), 0}};
  struct Trial {
    int64_t offset;
    int done;
  };
  Trial* trial = shared_block<Trial>();
  for (int attempt = 0; attempt < 4; ++attempt) {
    trial->done = 0;
    forked(report, [&](Report& own) {
      watch.watch(kDomainAdcA);
      bench.run_for(send_at - bench.now());
      watch.armed_for_access = true;
      bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort, next_request(bench, first));
      own.check(await_response(bench, bench.sequence).has_value(), "trial answered");
      trial->offset = watch.access_cycle - watch.release_cycle;
      trial->done = watch.access_cycle >= 0 && watch.release_cycle >= 0;
    });
    if (!trial->done) break;
    report.note(format("  trial %.0f: %.0f cycles from the first cycle seen released", attempt, double(trial->offset)));
    if (trial->offset == 0) break;
    send_at -= trial->offset * kCtrlPeriod;
  }

  watch.watch(kDomainAdcA);
  bench.run_for(send_at - bench.now());
  watch.armed_for_access = true;
  bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort, next_request(bench, first));
  const auto response = await_response(bench, bench.sequence);
  report.check(watch.access_cycle >= 0 && watch.access_cycle == watch.release_cycle,
               format("ADC A access in the first cycle after the release seen (%.0f)",
                      double(watch.access_cycle - watch.release_cycle)));
  if (report.check(all_ok(response, 3), "ADC A access in the first cycle executed normally")) {
    report.check((response->operations[0].data & 1) == 0, hex("aligning, STATUS", response->operations[0].data));
    report.check(response->operations[1].data == *dwell, "write in reset not executed, SCAN_DWELL kept");
    report.check(response->operations[2].data == *tap, "lane 0 tap kept");
  }
  wait_blind(bench, report, 0, 2 * kMs);
}

// ----------------------------------------------------------------------------
// Permit through a ctrl reset
// ----------------------------------------------------------------------------
// Specification 3.3, ctrl row: "In sample, the clock monitor flags fall, so
// the permit drops and is disarmed", and at the ports "permit low, and it
// needs a re-arm after the monitor flags return at the end of the first good
// window (25.6 us)".
void ctrl_reset_permit(Bench& bench, Report& report, size_t edges_before, Time reset_seen) {
  const auto& changes = bench.permit_changes;
  const bool fell = changes.size() > edges_before && !changes[edges_before].level;
  report.check(fell && changes[edges_before].time >= reset_seen && changes[edges_before].time - reset_seen <= 50 * kNs,
               "permit fell when the ctrl reset started");

  const Time limit = bench.now() + 100 * kUs;
  std::optional<uint32_t> status;
  do {
    status = bench.read(kControlStatus, report);
  } while (status && !(*status & 8) && bench.now() < limit);
  if (!report.check(status && (*status & 8), "sample_clk monitor flag back after the ctrl reset")) return;
  if (fell)
    report.note(format("  permit fell %.0f ns after the reset started, monitor flag read as set %.1f us after it",
                       to_ns(changes[edges_before].time - reset_seen), to_ns(bench.now() - reset_seen) / 1000));

  const auto permit = bench.read(blm::reg::kPermitStatus, report);
  report.check(permit && (*permit & 3) == 0, hex("permit low and disarmed once the flag is back, PERMIT_STATUS",
                                                  permit ? *permit : 0));
  report.check(!bench.permit() && changes.size() == edges_before + 1, "permit pin low until re-armed");
  if (bench.rearm(report))
    report.check(bench.run_until([&] { return bench.permit(); }, 2 * kUs), "permit high after the re-arm");
}

// ----------------------------------------------------------------------------
// Network-side domains: the first frame after the release
// ----------------------------------------------------------------------------
// eth and ctrl resets free every session (RP-2), so a request sent in the
// first receive cycle after the release must be answered with status 2, and
// a new session must show the reset count one higher (Specification 3.4).
// A frame that is on the wire when the reset starts must be dropped: an ARP
// request for eth, a register request for ctrl. A forked trial learns when
// the reset starts, counted from the answer of the DOMAIN_RESET write.
void network_reset(Bench& bench, PortWatch& watch, Report& report, Domain domain) {
  const std::string name = domain == kDomainEth ? "eth" : "ctrl";
  report.note(name + " reset");
  const auto before = bench.read(kResetCount, report);
  const auto reference = bench.read(kReference, report);
  if (!before || !reference) return;
  const bool permit_before = bench.permit();
  const size_t permit_edges = bench.permit_changes.size();
  const uint32_t old_session = bench.session;
  Probes& probes = watch.probes;
  auto in_reset = [&] { return domain == kDomainEth ? probes.eth_rx_reset() : bool(probes.reset(kDomainCtrl) & 1); };

  if (!request_reset(bench, report, domain)) return;
  const Time answered = bench.now();
  Time* start = shared_block<Time>();
  forked(report, [&](Report& own) {
    own.check(bench.run_until(in_reset, 100 * kUs), name + " reset seen in the trial");
    *start = bench.now() - answered;
  });
  if (*start <= 0) return;

  // the straddling frame starts 300 ns before the reset
  const blm::Bytes straddling = next_request(bench, {{false, 0, card_map::kIdentity, 0}});
  const uint32_t straddling_sequence = bench.sequence;
  const uint32_t arp_replies = bench.host->arp_replies;
  bench.run_for(*start - 300 * kNs - 6 * kNs);
  if (domain == kDomainEth) bench.host->arp_request();
  else bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort, straddling);

  const blm::Bytes first = next_request(bench, {{false, 0, card_map::kIdentity, 0}});
  bool seen = false, sent = false;
  Time reset_seen = -1;
  watch.on_release = [&] {
    if (in_reset() && !seen) reset_seen = bench.now();
    if (in_reset()) seen = true;
    if (seen && !sent && !in_reset()) {
      bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort, first);
      sent = true;
    }
  };
  bench.run_until([&] { return sent; }, 10 * kUs);
  const auto answer = await_response(bench, bench.sequence, 200 * kUs);
  watch.on_release = nullptr;
  bench.run_for(10 * kUs);
  bool straddling_answered = false;
  for (const auto& payload : bench.host->responses) {
    const auto message = blm::decode_message(payload);
    straddling_answered = straddling_answered || (message && message->sequence == straddling_sequence);
  }
  bench.host->responses.clear();

  report.check(seen && sent, name + " reset seen and released, request sent in the first receive cycle");
  report.check(answer && answer->status == blm::kStatusUnknownSession && answer->session == old_session,
               name + " first request after the release answered with status 2 (unknown session)");
  if (domain == kDomainEth)
    report.check(bench.host->arp_replies == arp_replies, "ARP request on the wire at the eth reset ignored");
  else
    report.check(!straddling_answered, "request on the wire at the ctrl reset dropped");
  if (domain == kDomainEth)
    report.check(bench.permit() == permit_before && bench.permit_changes.size() == permit_edges,
                 "permit pin unchanged by the eth reset");

  if (!bench.open_session(report)) return;
  report.check(((bench.session >> 8) & 0xFF) == ((*before + 1) & 0xFF),
               hex("reset count one higher in the new session", bench.session));
  const auto after = bench.read(kResetCount, report);
  const auto kept = bench.read(kReference, report);
  report.check(after && *after == ((*before + 1) & 0xFF), "RESET_COUNT one higher");
  report.check(kept && *kept == *reference, "REFERENCE kept");
  const auto ip = bench.read(kEventIp, report);
  report.check(ip && *ip == card_map::kHostIp, "event destination kept through the reset");
  if (domain == kDomainEth) forgive_cut_frame(bench, report, name);
  if (domain == kDomainCtrl) {
    report.check(permit_before, "permit high before the ctrl reset");
    ctrl_reset_permit(bench, report, permit_edges, reset_seen);
  }
}

// ----------------------------------------------------------------------------
// Sample domain
// ----------------------------------------------------------------------------
// The reset frees every session (RP-2), so the first access that can reach
// the domain comes from a session opened after the reset. The open and the
// request go out together, with the session number that the card will give
// ({boot, reset count + 1, open count, lowest free slot}).
void sample_reset(Bench& bench, PortWatch& watch, Report& report) {
  report.note("sample reset");
  const auto before = bench.read(kResetCount, report);
  if (!before) return;
  if (!bench.write(blm::reg::kTripMask, 0x8000, report)) return;
  if (!bench.rearm(report)) return;
  bench.run_until([&] { return bench.permit(); }, 2 * kUs);
  const uint32_t old_session = bench.session;

  // an event in flight, lost with the reset
  if (!bench.write(card_map::kTriggerSources, blm::kSourceHost | blm::kSourceExternal, report)) return;
  if (!bench.write(card_map::kHostTrigger, 1, report)) return;
  const uint32_t datagrams = bench.host->datagrams;

  Probes& probes = watch.probes;
  const size_t trigger_edges = bench.trigger_out_changes.size();
  bool pulsed = false, sent = false;
  Time release = -1;
  blm::Message open;
  open.command = blm::kOpen;
  open.sequence = ++bench.open_nonce;
  const uint32_t predicted = (old_session & 0xFFFF0000u) | ((*before + 1) & 0xFF) << 8 |
                             (((old_session >> 2) + 1) & 0x3F) << 2;
  blm::Message first;
  first.command = blm::kExecute;
  first.session = predicted;
  first.sequence = 1;
  first.operations = {{false, 0, blm::reg::kPermitStatus, 0}, {false, 0, blm::reg::kStageStatus, 0},
                      {false, 0, blm::reg::kRearmCount, 0},   {false, 0, blm::reg::kTripMask, 0},
                      {true, 0, blm::reg::kApply, 0}};
  watch.on_release = [&] {
    const bool in_reset = probes.reset(kDomainSample) & 1;
    if (in_reset && !pulsed) {
      bench.dut->trigger_in = 1;
      bench.scheduler.after(100 * kNs, [&] { bench.dut->trigger_in = 0; });
      pulsed = true;
    }
    if (!in_reset && pulsed && !sent) {
      release = bench.now();
      bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort, blm::encode_message(open));
      bench.host->send_udp(card_map::kHostPort, blm::kRegisterPort, blm::encode_message(first));
      sent = true;
    }
  };
  watch.watch(kDomainSample);
  watch.armed_for_access = true;
  const auto reset_answer = request_once(bench, {{true, 0, kDomainReset, 1u << kDomainSample}});
  report.check(all_ok(reset_answer, 1), "DOMAIN_RESET sample written");
  bench.run_until([&] { return sent; }, 200 * kUs);
  watch.access_cycle = -1;
  bench.session = predicted;
  bench.sequence = 1;
  const auto response = await_response(bench, 1);
  watch.on_release = nullptr;

  report.check(pulsed && sent, "sample reset seen and released");
  report.check(!bench.permit(), "permit low after the sample reset until re-armed");
  report.check(bench.trigger_out_changes.size() == trigger_edges, "trigger_in during the reset ignored");
  report.note(format("  first sample access %.0f ctrl cycles after the release seen, %.0f ns after the release",
                     double(watch.access_cycle - watch.release_cycle), to_ns(watch.access_time - release)));
  if (report.check(response && response->session == predicted && response->operations.size() == 5,
                   hex("request in the session opened after the reset answered", predicted))) {
    const auto& op = response->operations;
    report.check(op[0].status == 0 && op[0].data == 0, hex("PERMIT_STATUS after the reset", op[0].data));
    report.check(op[1].status == 0 && op[1].data == 0, hex("STAGE_STATUS after the reset", op[1].data));
    report.check(op[2].status == 0 && op[2].data == 0, hex("REARM_COUNT after the reset", op[2].data));
    report.check(op[3].status == 0 && op[3].data == 0x8000, hex("TRIP_MASK kept", op[3].data));
    report.check(op[4].status == blm::kOpRefused, "APPLY refused until the staging set is written again");
  }
  bench.run_for(20 * kUs);
  report.check(bench.host->complete.empty() || bench.host->datagrams - datagrams < 64,
               "event in flight lost with the sample reset");
  forgive_cut_frame(bench, report, "sample");
  const auto blind = bench.read(blm::reg::kBlind, report);
  report.check(blind && *blind == 0, "channels aligned again after the sample reset");
  for (uint16_t window : card_map::kAdcWindow) {
    const auto status = bench.read(uint16_t(window + kAdcStatus), report);
    report.check(status && (*status & 1), "ADC stayed aligned through the sample reset");
  }
}

}  // namespace

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
// An event is read out while the ctrl, ADC A and ADC B domains are reset one
// after the other, and it must still equal the model. Then eth and sample
// resets cut events in flight.
void domain_resets(Report& report) {
  KeptBench& kept = KeptBench::instance();
  if (!kept.reach(KeptBench::kAligned, report)) return;
  forked(report, [&](Report& own) {
    Bench& bench = *kept.reach(KeptBench::kAligned, own);
    PortWatch watch(bench);
    bench.after_step = [&] { watch.step(); };

    if (!bench.write(card_map::kTriggerSources, blm::kSourceHost, own)) return;
    if (!bench.write(card_map::kHostTrigger, 1, own)) return;
    bench.run_for(20 * kUs);

    if (!bench.rearm(own)) return;
    bench.run_until([&] { return bench.permit(); }, 2 * kUs);
    network_reset(bench, watch, own, kDomainCtrl);
    adc_host_reset(bench, watch, own, kDomainAdcA);
    adc_host_reset(bench, watch, own, kDomainAdcB);

    if (own.check(bench.run_until([&] { return !bench.host->complete.empty(); }, 1500 * kUs),
                  "event read out across the ctrl and ADC resets"))
      check_event(bench, own, kept.stimulus, bench.host->complete.front(), blm::kSourceHost, 0);

    if (bench.write(card_map::kHostTrigger, 1, own)) {
      bench.run_for(30 * kUs);
      network_reset(bench, watch, own, kDomainEth);
    }
    sample_reset(bench, watch, own);
    if (long_form()) adc_clock_reset(bench, watch, own);

    bench.after_step = nullptr;
    for (const auto& text : watch.violations) own.fail(text);
    check_problems(bench, own);
  });
}

}  // namespace bench
