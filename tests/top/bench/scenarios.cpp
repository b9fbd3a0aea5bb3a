// ============================================================================
// scenarios.cpp : top-level scenarios against the reference model
// ============================================================================

#include <cmath>
#include <cstdio>

#include "scenario_list.hpp"
#include "support.hpp"
#include "verilated.h"

using namespace bench;

namespace {

// ----------------------------------------------------------------------------
// Smoke
// ----------------------------------------------------------------------------
void smoke_aligned(Bench& bench, Stimulus& stimulus, Report& report) {
  // one event from a host trigger
  const blm::MacAddress& mac = card_map::kHostMac;
  const uint32_t mac_high = uint32_t(mac[0]) << 8 | mac[1];
  const uint32_t mac_low = uint32_t(mac[2]) << 24 | uint32_t(mac[3]) << 16 | uint32_t(mac[4]) << 8 | mac[5];
  bench.write(card_map::kEventDestinationIp, card_map::kHostIp, report);
  bench.write(card_map::kEventDestinationPort, card_map::kHostEventPort, report);
  bench.write(card_map::kEventDestinationMacHigh, mac_high, report);
  bench.write(card_map::kEventDestinationMacLow, mac_low, report);
  bench.write(card_map::kTriggerSources, blm::kSourceHost, report);
  bench.write(card_map::kHostTrigger, 1, report);
  const bool complete = bench.run_until([&] { return !bench.host->complete.empty(); }, 2 * kMs);
  if (report.check(complete, format("one complete event (%.0f datagrams seen)", bench.host->datagrams)))
    check_event(bench, report, stimulus, bench.host->complete.front(), blm::kSourceHost, 0);
  report.check(bench.trigger_out_changes.size() == 2 &&
                   std::llabs(bench.trigger_out_changes[1].time - bench.trigger_out_changes[0].time - 100 * kNs) <
                       13 * kNs,
               format("one 100 ns trigger_out pulse (%.0f edges)", double(bench.trigger_out_changes.size())));

  // re-arm with the current count
  if (!bench.rearm(report)) return check_problems(bench, report);
  bench.run_until([&] { return bench.permit(); }, 2 * kUs);
  report.check(bench.permit(), "permit high after the re-arm");
  const auto status = bench.read(blm::reg::kPermitStatus, report);
  report.check(status && (*status & 3) == 3, hex("after the re-arm PERMIT_STATUS", status ? *status : 0));

  // unit tap and a threshold of 1000 on the step channel, from this session
  std::vector<blm::Operation> stage;
  for (int i = 0; i < 6; ++i) stage.push_back({true, 0, uint16_t(blm::reg::kStageCoef0 + 4 * i), i == 0 ? 0x10000u : 0u});
  stage.push_back({true, 0, blm::reg::kStageThreshold, 1000});
  stage.push_back({true, 0, blm::reg::kStageHold, 0x7FFF});
  stage.push_back({true, 0, blm::reg::kStageShift, 8});
  stage.push_back({true, 0, blm::reg::kApply, uint32_t(stimulus.step_channel)});
  const auto applied = bench.execute(stage, report);
  report.check(applied && applied->operations.size() == 10 && applied->operations[9].status == blm::kOpOk,
               "staging set applied to the step channel");
  bench.run_for(2 * kUs);
  report.check(bench.permit(), "permit still high before the step");

  // the step, and the time from its first bit at the pins to the permit pin
  blm::Channel model;
  blm::ChannelSettings settings = blm::ChannelSettings::reset_values();
  settings.threshold = 1000;
  model.apply(settings);
  const int64_t step = bench.adc[0]->clock_edges() - bench.adc[0]->latency + 400;
  int64_t first_over = -1;
  stimulus.step_index = step;
  for (int64_t index = step - 20000; index < step + 50 && first_over < 0; ++index)
    if (model.step(stimulus(stimulus.step_channel, index), true).over && index >= step - 10) first_over = index;
  const size_t drops = bench.permit_changes.size();
  bench.run_until([&] { return !bench.permit(); }, 20 * kUs);
  if (report.check(!bench.permit() && first_over >= 0, "permit falls after the step")) {
    const Time pin = bench.adc[0]->first_bit_time(first_over + bench.adc[0]->latency);
    const Time fall = bench.permit_changes.back().time;
    const double cycles = double(fall - pin) / 12.5e6;
    report.note(format("pin to permit %.1f ns, %.2f sample clock periods", to_ns(fall - pin), cycles));
    report.check(pin > 0 && fall - pin <= 800 * kNs, "pin to permit within 800 ns");

    const Time latest = kPermitEdges * kSamplePeriod - kReferenceLead;
    report.check(pin > 0 && fall - pin > latest - kSamplePeriod && fall - pin <= latest,
                 format("pin to permit between %.3f and %.3f ns", to_ns(latest - kSamplePeriod), to_ns(latest)));
    report.check(bench.permit_changes.size() == drops + 1, "one permit edge");
  }
  const auto tripped = bench.read(blm::reg::kPermitStatus, report);
  report.check(tripped && ((*tripped >> 16) & 0xFFFF) == (1u << stimulus.step_channel) && (*tripped & 1) == 0,
               hex("latched trip of the step channel, PERMIT_STATUS", tripped ? *tripped : 0));
  check_problems(bench, report);
}

// Bring-up is the kept bench's, so the short set brings the card up once.
void smoke(Report& report) {
  KeptBench& kept = KeptBench::instance();
  if (!kept.reach(KeptBench::kAligned, report)) return;
  forked(report, [&](Report& own) { smoke_aligned(*kept.reach(KeptBench::kAligned, own), kept.stimulus, own); });
}

// ----------------------------------------------------------------------------
// Sample clock stop
// ----------------------------------------------------------------------------
// With the permit armed, the sample clock stops. The clock monitor on
// ctrl_clk must pull the permit low within 1 us.
void clock_stop(Report& report) {
  Stimulus stimulus;
  BenchOptions options;
  options.waveform = [&stimulus](int channel, int64_t index) { return stimulus(channel, index); };
  Bench bench(options);
  if (!bring_up(bench, report)) return check_problems(bench, report);
  if (!bench.rearm(report)) return check_problems(bench, report);
  bench.run_until([&] { return bench.permit(); }, 2 * kUs);
  if (!report.check(bench.permit(), "permit high after the re-arm")) return check_problems(bench, report);

  const Time stop = bench.now();
  bench.stop_sample_clock(true);
  bench.run_until([&] { return !bench.permit(); }, 2 * kUs);
  const Time fall = bench.permit_changes.back().time;
  report.note(format("permit low %.0f ns after the sample clock stopped", to_ns(fall - stop)));
  report.check(!bench.permit() && fall - stop <= 1 * kUs, "permit low within 1 us");
  check_problems(bench, report);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const std::vector<Scenario> scenarios = {
      {"latency", true, latency},
      {"smoke", true, smoke},
      {"clock_stop", false, clock_stop},
      {"back_to_back", true, back_to_back},
      {"protocol", true, protocol},
      {"protocol_reload", true, protocol_reload},
      {"staging", true, staging},
      {"domain_resets", true, domain_resets},
      {"adc_stop_reset", true, adc_stop_reset},
      {"adc_absent", true, adc_absent},
      {"phy_reset", true, phy_reset},
      {"timing_phase", true, timing_phase},
      {"upsets", true, upsets},
      {"drift", true, drift},
  };
  return run_scenarios(scenarios, argc, argv);
}
