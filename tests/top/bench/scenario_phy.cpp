// ============================================================================
// scenario_phy.cpp : PHY reset pin and reset count from configuration
// ============================================================================

#include <cstdio>

#include "Vblm_top.h"
#include "scenario_list.hpp"
#include "support.hpp"

namespace bench {

namespace {

// The board holds the PHY in reset while the FPGA configures. A domain reset
// does not reset the PHY (Specification 3.3, eth row), so phy_reset_n must
// stay high once the eth domain clock runs. A few edges are allowed for the
// pin's flop to leave its configuration value.
constexpr int kSettleEdges = 4;

// ----------------------------------------------------------------------------
// Pin watch
// ----------------------------------------------------------------------------
struct PhyWatch {
  explicit PhyWatch(Bench& bench) : bench(bench), probes(bench) {}

  void step() {
    const bool clock = probes.eth_tx_clk();
    if (clock && !clock_last) ++edges;
    clock_last = clock;
    if (edges < kSettleEdges) return;

    const bool level = bench.dut->phy_reset_n;
    if (!level && low_since < 0) low_since = bench.now();
    if (level && low_since >= 0) {
      lows.push_back({low_since, bench.now()});
      low_since = -1;
    }
  }

  // Low periods since the last call, one line each. A period still open
  // counts up to now.
  int report_lows(Report& report, const std::string& during) {
    if (low_since >= 0) lows.push_back({low_since, bench.now()});
    int count = 0;
    for (const auto& [start, end] : lows) {
      report.fail(format("phy_reset_n low from %.3f us for %.0f ns", to_ns(start) / 1000, to_ns(end - start)) +
                  " " + during);
      ++count;
    }
    lows.clear();
    if (low_since >= 0) low_since = bench.now();
    return count;
  }

  Bench&  bench;
  Probes  probes;
  bool    clock_last = false;
  int64_t edges = 0;
  Time    low_since = -1;
  std::vector<std::pair<Time, Time>> lows;
};

std::optional<uint32_t> read_reset_count(Bench& bench, Report& report) {
  const auto response = request_once(bench, {{false, 0, kResetCount, 0}});
  if (!report.check(response && response->status == blm::kStatusOk && response->operations.size() == 1 &&
                        response->operations[0].status == blm::kOpOk,
                    "RESET_COUNT read"))
    return std::nullopt;
  return response->operations[0].data;
}

// The eth domain goes into reset and comes out again, within `limit`.
bool eth_reset_cycle(Bench& bench, Probes& probes, Report& report, const std::string& cause, Time limit) {
  const bool entered = bench.run_until([&] { return (probes.reset(kDomainEth) & 1) != 0; }, limit);
  if (!report.check(entered, "eth domain reset by the " + cause)) return false;
  const Time start = bench.now();
  const bool left = bench.run_until([&] { return (probes.reset(kDomainEth) & 1) == 0; }, limit);
  report.note(format("  eth domain in reset for %.0f ns", to_ns(bench.now() - start)) + " after the " + cause);
  return report.check(left, "eth domain released after the " + cause);
}

PllModel* pll_named(const std::string& part) {
  for (const auto& pll : standins().plls)
    if (pll->name.find(part) != std::string::npos) return pll.get();
  return nullptr;
}

void phy_reset_run(Report& report) {
  BenchOptions options;
  Bench bench(options);
  PhyWatch watch(bench);
  bench.after_step = [&] { watch.step(); };

  // --------------------------------------------------------------------------
  // Configuration to the first session
  // --------------------------------------------------------------------------
  // The session is opened as soon as the card answers ARP, so its reset
  // count field and RESET_COUNT show the count after configuration.
  if (!bench.start(report) || !bench.arp(report)) return check_problems(bench, report);
  report.note(format("ARP answered at %.1f us", to_ns(bench.now()) / 1000));
  if (!bench.open_session(report)) return check_problems(bench, report);
  report.check(((bench.session >> 8) & 0xFF) == 0, hex("reset count 0 in the first session", bench.session));
  const auto first = read_reset_count(bench, report);
  report.check(first && *first == 0, hex("RESET_COUNT 0 after configuration, read", first ? *first : 0xFFFFFFFF));
  watch.report_lows(report, "after configuration");

  // --------------------------------------------------------------------------
  // Host reset of the eth domain
  // --------------------------------------------------------------------------
  const auto written = request_once(bench, {{true, 0, kDomainReset, 1u << kDomainEth}});
  report.check(written && written->operations.size() == 1 && written->operations[0].status == blm::kOpOk,
               "DOMAIN_RESET 0x04 written");
  if (eth_reset_cycle(bench, watch.probes, report, "DOMAIN_RESET write", 200 * kUs)) {
    bench.run_for(10 * kUs);
    watch.report_lows(report, "around the eth domain reset");
  }

  // --------------------------------------------------------------------------
  // PLL_SYS lock loss
  // --------------------------------------------------------------------------
  // osc_sys is held low while osc_local runs on, so only PLL_SYS loses its
  // reference.
  PllModel* pll_sys = pll_named("pll_sys");
  if (!report.check(pll_sys && pll_sys->locked(), "PLL_SYS found and locked")) return check_problems(bench, report);
  bool held = false;
  BitPin sys_pin(&bench.dut->osc_sys, 0);
  BitPin local_pin(&bench.dut->osc_local, 0);
  bench.oscillator->on_edge = [&held, sys_pin, local_pin](bool level) {
    local_pin.set(level);
    if (held) sys_pin.set(false);
  };

  held = true;
  const Time stopped = bench.now();
  const bool lost = bench.run_until([&] { return !pll_sys->locked(); }, 2 * kUs);
  report.check(lost, "PLL_SYS lock lost without its reference");
  report.note(format("  PLL_SYS lock fell %.0f ns after osc_sys stopped", to_ns(bench.now() - stopped)));
  const bool entered = bench.run_until([&] { return (watch.probes.reset(kDomainEth) & 1) != 0; }, 2 * kUs);
  report.check(entered, "eth domain held in reset while PLL_SYS is unlocked");
  const Time held_from = bench.now();
  bench.run_for(2 * kUs);
  held = false;
  const bool relocked = bench.run_until([&] { return pll_sys->locked(); }, 20 * kUs);
  report.check(relocked, "PLL_SYS locked again");
  const bool left = bench.run_until([&] { return (watch.probes.reset(kDomainEth) & 1) == 0; }, 20 * kUs);
  report.check(left, "eth domain released after the relock");
  report.note(format("  eth domain in reset for %.0f ns around the lock loss", to_ns(bench.now() - held_from)));
  bench.run_for(10 * kUs);
  watch.report_lows(report, "around the PLL_SYS lock loss");

  // the card answers again, with one count per reset
  if (bench.open_session(report)) {
    const auto after = read_reset_count(bench, report);
    report.check(after && *after == 2, hex("RESET_COUNT 2 after the eth reset and the lock loss, read",
                                           after ? *after : 0xFFFFFFFF));
  }
  bench.after_step = nullptr;
  check_problems(bench, report);
}

}  // namespace

// ----------------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------------
// A bench of its own from configuration, in a child process, because a new
// bench replaces the stand-in registry of the kept one.
void phy_reset(Report& report) {
  forked(report, [](Report& own) { phy_reset_run(own); });
}

}  // namespace bench
