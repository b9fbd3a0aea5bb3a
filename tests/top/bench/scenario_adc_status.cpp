// ============================================================================
// scenario_adc_status.cpp : ADC aligned flags with stopped and absent ADCs
// ============================================================================

#include <sys/wait.h>
#include <unistd.h>

#include <cstdarg>
#include <cstdio>
#include <vector>

#include "Vblm_top.h"
#include "scenario_list.hpp"
#include "support.hpp"

namespace bench {

namespace {

constexpr uint32_t kAligned[2]      = {1u << 5, 1u << 6};    // STATUS
constexpr uint32_t kOscillatorLocks = 0x3;                   // PLL_SYS, PLL_L
constexpr uint32_t kAdcBands        = 0x3u << 13;            // monitors 5, 6
constexpr uint32_t kAdcBlind[2]     = {0x00FF, 0xFF00};
constexpr Domain   kAdcDomain[2]    = {kDomainAdcA, kDomainAdcB};
const char* const  kAdcName[2]      = {"ADC A", "ADC B"};

__attribute__((format(printf, 1, 2))) std::string printed(const char* pattern, ...) {
  char text[240];
  va_list arguments;
  va_start(arguments, pattern);
  std::vsnprintf(text, sizeof text, pattern, arguments);
  va_end(arguments);
  return text;
}

// The lanes show the ADC output of one lane skew ago, so a skew longer than
// any run holds every data lane and the frame clock low from now on.
void stop_outputs(AdcModel& adc) {
  adc.dco_stopped = true;
  adc.lane_skew.fill(1000 * kMs);
}

// The start of Bench::start without its DELAYF mapping, which raises every
// pin once at time zero and so would clock each ADC domain once.
bool start_without_adcs(Bench& bench, Report& report) {
  for (auto& adc : bench.adc) stop_outputs(*adc);
  bench.dut->eval();
  for (const std::string& error : standins().errors) report.fail(error);
  if (!standins().errors.empty()) return false;
  bench.oscillator->start(7 * kNs);
  bench.phy->start(11 * kNs);
  if (!bench.arp(report)) {
    bench.run_for(200 * kUs);
    if (!bench.arp(report)) return false;
  }
  return bench.open_session(report);
}

// ----------------------------------------------------------------------------
// Forked runs side by side
// ----------------------------------------------------------------------------
// Each run goes to its own child process, and its printout is held in a file
// until every child has ended, so the lines come out in run order.
void forked_together(Report& report, int runs, const std::function<void(int, Report&)>& body) {
  std::vector<FILE*> outputs(size_t(runs), nullptr);
  std::vector<pid_t> children(size_t(runs), -1);
  std::fflush(stdout);
  for (int run = 0; run < runs; ++run) {
    outputs[size_t(run)] = std::tmpfile();
    if (!report.check(outputs[size_t(run)] != nullptr, "printout file for a forked run")) break;
    const pid_t child = fork();
    if (!report.check(child >= 0, "fork")) break;
    if (child == 0) {
      dup2(fileno(outputs[size_t(run)]), fileno(stdout));
      Report own(report.name());
      try {
        body(run, own);
      } catch (const std::exception& error) {
        own.fail(std::string("exception: ") + error.what());
      }
      std::fflush(stdout);
      _exit(own.passed() ? 0 : 1);
    }
    children[size_t(run)] = child;
  }

  for (int run = 0; run < runs; ++run) {
    FILE* output = outputs[size_t(run)];
    if (children[size_t(run)] < 0) {
      if (output) std::fclose(output);
      continue;
    }
    int status = 0;
    const bool ended = waitpid(children[size_t(run)], &status, 0) == children[size_t(run)];
    std::rewind(output);
    char line[512];
    while (std::fgets(line, sizeof line, output)) std::fputs(line, stdout);
    std::fclose(output);
    if (!ended) report.fail("forked run " + std::to_string(run) + " lost");
    else if (WIFSIGNALED(status))
      report.fail("forked run " + std::to_string(run) + " ended by signal " + std::to_string(WTERMSIG(status)));
    else
      report.check(WIFEXITED(status) && WEXITSTATUS(status) == 0, "forked run " + std::to_string(run) + " passed");
  }
  std::fflush(stdout);
}

// ----------------------------------------------------------------------------
// Stopped ADC, then its host reset
// ----------------------------------------------------------------------------
// No request may reach the card between the DOMAIN_RESET write and the first
// reading, because every request restarts the 2,048 idle cycles of the engine
// that the host reset waits for.
struct StopCase {
  int  adc;
  Time gap;          // outputs stopped to DOMAIN_RESET written
};

void stop_and_reset(Bench& bench, Report& report, const StopCase& test) {
  const int adc = test.adc;
  const int other = 1 - adc;
  const std::string name = kAdcName[adc];
  report.note(name + format(" stopped, DOMAIN_RESET %.0f us later", to_ns(test.gap) / 1000));

  // both aligned before the stop
  const auto before = bench.read(kControlStatus, report);
  const auto blind_before = bench.read(blm::reg::kBlind, report);
  if (!report.check(before && (*before & (kAligned[0] | kAligned[1])) == (kAligned[0] | kAligned[1]),
                    hex("both ADCs aligned before the stop, STATUS", before ? *before : 0)))
    return;
  if (!report.check(blind_before && *blind_before == 0, hex("BLIND before the stop", blind_before ? *blind_before : 0)))
    return;

  Probes probes(bench);
  Time asserted = -1;
  bench.after_step = [&] {
    if (asserted < 0 && (probes.reset(kAdcDomain[adc]) & 1)) asserted = bench.now();
  };

  stop_outputs(*bench.adc[size_t(adc)]);
  bench.run_for(test.gap);
  if (!bench.write(kDomainReset, 1u << kAdcDomain[adc], report)) return;
  const Time written = bench.now();

  for (const Time after : {60 * kUs, 180 * kUs}) {
    bench.run_for(written + after - bench.now());
    const Time read_at = bench.now() - written;
    const auto status = bench.read(kControlStatus, report);
    const auto blind = bench.read(blm::reg::kBlind, report);
    if (!status || !blind) return;
    report.note(printed("  %.1f us after the write: STATUS 0x%08X, BLIND 0x%04X", to_ns(read_at) / 1000, *status,
                        *blind));
    report.check(!(*status & kAligned[adc]), name + format(" aligned bit clear %.0f us after the write",
                                                           to_ns(after) / 1000));
    report.check(*status & kAligned[other], std::string(kAdcName[other]) + " aligned bit still set");
    report.check(*blind == kAdcBlind[adc], printed("BLIND 0x%04X, expected 0x%04X", *blind, kAdcBlind[adc]));
  }
  if (asserted >= 0)
    report.note("  " + name + format(" reset asserted %.1f us after the write", to_ns(asserted - written) / 1000));
  else
    report.note("  " + name + " reset not seen asserted");
  bench.after_step = nullptr;
  check_problems(bench, report);
}

// ----------------------------------------------------------------------------
// No ADC clocks from configuration
// ----------------------------------------------------------------------------
// STATUS is read at the first access that the card answers. Every domain is
// in reset from configuration, an ADC reset is asserted asynchronously and
// released only on its own clock, and the aligned flag drops in that reset, so
// with no bit clock the flag is 0 before any access can reach STATUS. The two
// frequency windows (2 ms) decide only a release, which never comes here.
// The long form reads again after them, with the ADC band flags settled.
void absent_card(Report& report, int seed) {
  BenchOptions options;
  options.timing = false;
  if (seed > 0) options.plusargs = {"+verilator+rand+reset+2", "+verilator+seed+" + std::to_string(seed)};
  Bench bench(options);
  const std::string start = seed > 0 ? "seed " + std::to_string(seed) : "zero start";
  if (!start_without_adcs(bench, report)) return check_problems(bench, report);

  // STATUS, REFERENCE and BLIND in one request
  const Time first = bench.now();
  const auto response = bench.execute(
      {{false, 0, kControlStatus, 0}, {false, 0, kReference, 0}, {false, 0, blm::reg::kBlind, 0}}, report);
  if (!report.check(response && response->operations.size() == 3, start + ": first reading answered"))
    return check_problems(bench, report);
  const auto& reading = response->operations;
  const uint32_t status = reading[0].data;
  report.note("  " + start + printed(", %.1f us: STATUS 0x%08X, REFERENCE %u, BLIND 0x%04X (status %u)",
                                     to_ns(first) / 1000, status, reading[1].data, reading[2].data,
                                     unsigned(reading[2].status)));
  report.check(reading[0].status == blm::kOpOk && (status & kOscillatorLocks) == kOscillatorLocks,
               start + ": PLL_SYS and PLL_L locked");
  report.check(reading[0].status == blm::kOpOk && !(status & (kAligned[0] | kAligned[1])),
               start + ": STATUS [6:5] 0 with no ADC clocks");
  report.check(reading[1].status == blm::kOpOk && reading[1].data == 0, start + ": REFERENCE 0 from configuration");
  report.check(reading[2].status == blm::kOpOk && reading[2].data == 0xFFFF, start + ": every channel blind");

  if (long_form()) {
    bench.run_for(2200 * kUs - bench.now());
    const auto late = bench.read(kControlStatus, report);
    if (late) {
      report.note("  " + start + printed(", %.1f us: STATUS 0x%08X", to_ns(bench.now()) / 1000, *late));
      report.check(!(*late & kAdcBands), start + ": ADC clocks out of band after two windows");
      report.check(!(*late & (kAligned[0] | kAligned[1])), start + ": STATUS [6:5] still 0");
    }
  }
  check_problems(bench, report);
}

}  // namespace

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
// ADC B stops all its outputs and is reset by the host a few microseconds
// later. Its aligned bit must drop although its domain is never released.
// ADC A the same. Each case runs in its own copy of the kept bench.
void adc_stop_reset(Report& report) {
  KeptBench& kept = KeptBench::instance();
  if (!kept.reach(KeptBench::kAligned, report)) return;
  const std::vector<StopCase> cases = {{1, 2 * kUs}, {1, 20 * kUs}, {0, 2 * kUs}, {0, 20 * kUs}};
  forked_together(report, int(cases.size()), [&](int run, Report& own) {
    stop_and_reset(*kept.reach(KeptBench::kAligned, own), own, cases[size_t(run)]);
  });
}

// A card without ADC bit clocks, from zero and from random start values of
// every flop without an initializer.
void adc_absent(Report& report) {
  std::vector<int> seeds = {0, 1, 2, 3, 4};
  if (long_form())
    for (int seed = 5; seed <= 12; ++seed) seeds.push_back(seed);
  forked_together(report, int(seeds.size()), [&](int run, Report& own) { absent_card(own, seeds[size_t(run)]); });
}

}  // namespace bench
