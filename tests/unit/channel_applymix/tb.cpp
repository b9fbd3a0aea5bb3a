// ============================================================================
// tb.cpp : channel apply timing against the reference model
// ============================================================================

#include <array>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vtb.h"
#include "blm_model.hpp"
#include "verilated.h"

namespace {

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------
constexpr int kApplied = 5;
constexpr int kOther   = 4;

// An accepted APPLY takes effect from the sample that enters the channel two
// cycles after its reg_valid (Channel Processor and Sample Registers, 7.1).
constexpr int kApplyLead = 2;

// Every access is answered three cycles after its reg_valid (same section).
constexpr int kAnswerDelay = 3;

constexpr int kStep        = 400;    // first full-scale sample
constexpr int kSamples     = 560;
constexpr int kApplyBase   = kStep - kApplyLead;
constexpr int kWindowPhase = 7;
constexpr int kFullScale   = 8191;
constexpr int kFirstOffset = -3;
constexpr int kLastOffset  = 20;

constexpr uint16_t kStageBase   = 0x1000;
constexpr uint16_t kApplyWord   = 0x1024;
constexpr uint16_t kAppliedBase = 0x1100;

int plant = 0;

// ----------------------------------------------------------------------------
// Setting sets
// ----------------------------------------------------------------------------
blm::ChannelSettings make_set(std::array<int32_t, 6> coef, int32_t threshold, int32_t hold, uint32_t shift) {
  blm::ChannelSettings set;
  set.coef = coef;
  set.threshold = threshold;
  set.hold = hold;
  set.shift = shift;
  return set;
}

const std::array<int32_t, 6> kShaping = {0x1000, 0x2000, 0x3000, 0x4000, 0x5000, 0x6000};
const std::array<int32_t, 6> kZero    = {0, 0, 0, 0, 0, 0};

// the nine staging words of a set, masked to their fields
std::vector<uint32_t> stage_words(const blm::ChannelSettings& set) {
  std::vector<uint32_t> words;
  for (int32_t c : set.coef) words.push_back(uint32_t(c) & 0x3FFFF);
  words.push_back(uint32_t(set.threshold) & 0xFFFFF);
  words.push_back(uint32_t(set.hold) & 0xFFFF);
  words.push_back(set.shift & 0xF);
  return words;
}

// the eight words of the applied window
std::vector<uint32_t> applied_words(const blm::ChannelSettings& set) {
  std::vector<uint32_t> words = stage_words(set);
  words[7] = (uint32_t(set.hold) & 0xFFFF) | (set.shift << 16);
  words.pop_back();
  return words;
}

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint32_t next() {
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return uint32_t(state >> 33);
  }
  int range(int low, int high) { return low + int(next() % uint32_t(high - low + 1)); }
};

// ----------------------------------------------------------------------------
// One run of the card
// ----------------------------------------------------------------------------
struct Access {
  int      cycle;
  bool     write;
  uint16_t address;
  uint32_t data;
  int      master;
  uint32_t want_data;
  uint8_t  want_status;
  bool     checked;
};

struct Plan {
  blm::ChannelSettings old_set;
  blm::ChannelSettings new_set;
  std::vector<int>     samples;
  int                  apply_cycle = 0;
  int                  reset_cycle = -1;     // two cycles of domain reset
  bool                 new_expected = true;
};

struct Record {
  int      over[2] = {0, 0};
  int32_t  difference[2] = {0, 0};
  int32_t  level[2] = {0, 0};
  bool     decim_valid[2] = {false, false};
  int32_t  decim_sum[2] = {0, 0};
  bool     decim_error[2] = {false, false};
};

struct Result {
  std::vector<Record>      records;          // after the edge of each cycle
  std::vector<std::string> access_problems;
  bool                     copies_agree = true;
  int difference_stages = 0, sum_stages = 0, over_stages = 0, decim_stages = 0;
};

int residue(int value) { return blm::sample_residue(value); }

void add_stage_and_apply(std::vector<Access>& accesses, int first, const blm::ChannelSettings& set,
                         int channel, int apply_cycle) {
  const auto words = stage_words(set);
  for (size_t w = 0; w < words.size(); ++w)
    accesses.push_back({first + 8 * int(w), true, uint16_t(kStageBase + 4 * w), words[w], 1, 0, 0, true});
  if (apply_cycle >= 0) accesses.push_back({apply_cycle, true, kApplyWord, uint32_t(channel), 1, 0, 0, true});
}

void add_readback(std::vector<Access>& accesses, int first, int channel, const blm::ChannelSettings& set) {
  const auto words = applied_words(set);
  for (size_t w = 0; w < words.size(); ++w)
    accesses.push_back({first + 8 * int(w), false, uint16_t(kAppliedBase + 0x20 * channel + 4 * w), 0, 0,
                        words[w], 0, true});
}

Result simulate(const Plan& plan) {
  std::vector<Access> accesses;
  add_stage_and_apply(accesses, 8, plan.old_set, kApplied, 80);
  add_stage_and_apply(accesses, 96, plan.old_set, kOther, 168);
  add_stage_and_apply(accesses, 184, plan.new_set, kApplied, -1);
  accesses.push_back({plan.apply_cycle, true, kApplyWord, uint32_t(kApplied), 1, 0, 0, plan.reset_cycle < 0});

  // staging writes right after the answer, which the apply must not see
  if (plan.reset_cycle < 0) {
    accesses.push_back({plan.apply_cycle + kAnswerDelay + 1, true, uint16_t(kStageBase + 24), 12345, 1, 0, 0, true});
    accesses.push_back({plan.apply_cycle + kAnswerDelay + 5, true, kStageBase, 0x1FFFF, 1, 0, 0, true});
  }
  add_readback(accesses, plan.apply_cycle + 16, kApplied, plan.new_expected ? plan.new_set : plan.old_set);
  add_readback(accesses, plan.apply_cycle + 88, kOther, plan.old_set);

  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vtb>(context.get());
  Result result;

  auto tick = [&] {
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
  };

  top->reset = 1;
  top->reg_valid = 0;
  top->sample_data = 0;
  top->sample_residue = 0;
  top->decim_strobe = 0;
  for (int i = 0; i < 4; ++i) tick();
  top->reset = 0;
  top->clk = 0;
  top->eval();

  result.difference_stages = top->difference_stages;
  result.sum_stages = top->sum_stages;
  result.over_stages = top->over_stages;
  result.decim_stages = top->decim_stages;

  const int cycles = kSamples + 12;
  for (int c = 0; c < cycles; ++c) {
    top->reset = plan.reset_cycle >= 0 && c >= plan.reset_cycle && c < plan.reset_cycle + 2;
    const Access* access = nullptr;
    for (const auto& a : accesses)
      if (a.cycle == c) access = &a;
    top->reg_valid = access != nullptr;
    top->reg_write = access ? access->write : 0;
    top->reg_address = access ? access->address : 0;
    top->reg_data = access ? access->data : 0;
    top->reg_master = access ? access->master : 0;
    const int x = c < int(plan.samples.size()) ? plan.samples[size_t(c)] : 0;
    top->sample_data = uint16_t(x) & 0x3FFF;
    top->sample_residue = uint8_t(residue(x));
    top->decim_strobe = c % blm::kDecimFactor == kWindowPhase;
    tick();

    Record record;
    for (int i = 0; i < 2; ++i) {
      record.over[i] = (top->over >> (2 * i)) & 3;
      record.difference[i] = int32_t(blm::sign_extend(top->difference >> (blm::kDiffBits * i), blm::kDiffBits));
      record.level[i] = int32_t(blm::sign_extend(top->level >> (blm::kFirOutBits * i), blm::kFirOutBits));
      record.decim_valid[i] = (top->decim_valid >> i) & 1;
      record.decim_sum[i] = int32_t(blm::sign_extend(top->decim_sum >> (blm::kDecimBits * i), blm::kDecimBits));
      record.decim_error[i] = (top->decim_error >> i) & 1;
    }
    result.records.push_back(record);
    if (c == cycles - 1) result.copies_agree = top->copies_agree == 3;

    // the outputs now hold their values of cycle c + 1
    for (const auto& a : accesses) {
      const int after = c + 1 - a.cycle;
      if (!a.checked || after < 1 || after > kAnswerDelay) continue;
      const bool due = after == kAnswerDelay;
      char text[160];
      if (top->reg_ready != due) {
        std::snprintf(text, sizeof text, "access %04X at cycle %d: ready %d at +%d", a.address, a.cycle,
                      int(top->reg_ready), after);
        result.access_problems.push_back(text);
      } else if (due && (top->reg_status != a.want_status || top->reg_read_data != a.want_data)) {
        std::snprintf(text, sizeof text, "access %04X at cycle %d: data %08X status %d, expected %08X status %d",
                      a.address, a.cycle, top->reg_read_data, top->reg_status, a.want_data, a.want_status);
        result.access_problems.push_back(text);
      }
    }
  }
  top->final();
  return result;
}

// ----------------------------------------------------------------------------
// Reference
// ----------------------------------------------------------------------------
// The model channel with the old set from first_old and the new set from
// first_new, or old throughout when first_new is negative.
std::vector<blm::ChannelOutput> model_run(const Plan& plan, int first_old, int first_new) {
  blm::Channel channel;
  std::vector<blm::ChannelOutput> outputs;
  for (int n = 0; n < int(plan.samples.size()); ++n) {
    if (n == first_old) channel.apply(plan.old_set);
    if (n == first_new) channel.apply(plan.new_set);
    outputs.push_back(channel.step(plan.samples[size_t(n)], true, n % blm::kDecimFactor == kWindowPhase, false));
  }
  return outputs;
}

std::string where(int n, int first_new) {
  char text[48];
  std::snprintf(text, sizeof text, "sample %d (m%+d)", n, n - first_new);
  return text;
}

// Every output of both channels against the model, first problems first.
std::vector<std::string> compare(const Plan& plan, const Result& result, const std::string& kind) {
  std::vector<std::string> problems;
  const int first_new = plan.apply_cycle + kApplyLead + plant;
  const int samples = int(plan.samples.size());
  const auto expect = model_run(plan, 80 + kApplyLead, first_new);
  const auto old_only = model_run(plan, 80 + kApplyLead, -1);
  const auto other = model_run(plan, 168 + kApplyLead, -1);
  char text[256];

  for (int i = 0; i < 2; ++i) {
    const auto& model = i == 0 ? expect : other;
    const char* name = i == 0 ? "applied channel" : "other channel";
    int rtl_trip = -1;
    int model_trip = -1;
    for (int c = 0; c < int(result.records.size()); ++c) {
      const Record& r = result.records[size_t(c)];
      const int n_difference = c + 1 - result.difference_stages;
      const int n_level = c + 1 - result.sum_stages;
      const int n_over = c + 1 - result.over_stages;
      const int n_decim = c + 1 - result.decim_stages;
      if (n_difference >= 0 && n_difference < samples && r.difference[i] != model[size_t(n_difference)].d) {
        std::snprintf(text, sizeof text, "%s d at %s is %d, model %d (old set alone %d)", name,
                      where(n_difference, first_new).c_str(), r.difference[i], model[size_t(n_difference)].d,
                      old_only[size_t(n_difference)].d);
        problems.push_back(text);
      }
      if (n_level >= 0 && n_level < samples && r.level[i] != model[size_t(n_level)].y) {
        std::snprintf(text, sizeof text, "%s y at %s is %d, model %d (old set alone %d)", name,
                      where(n_level, first_new).c_str(), r.level[i], model[size_t(n_level)].y,
                      old_only[size_t(n_level)].y);
        problems.push_back(text);
      }
      if (n_over >= 0 && n_over < samples) {
        const int want = model[size_t(n_over)].over ? 3 : 0;
        if (r.over[i] != 0 && rtl_trip < 0) rtl_trip = n_over;
        if (want != 0 && model_trip < 0) model_trip = n_over;
        if (r.over[i] != want) {
          std::snprintf(text, sizeof text, "%s over at %s is %d, model %d (model y %d, old threshold %d, new %d)",
                        name, where(n_over, first_new).c_str(), r.over[i], want, model[size_t(n_over)].y,
                        plan.old_set.threshold, plan.new_set.threshold);
          problems.push_back(text);
        }
      }
      if (n_decim >= 0 && n_decim < samples) {
        const auto& m = model[size_t(n_decim)];
        if (r.decim_valid[i] != m.decim_valid ||
            (m.decim_valid && (r.decim_sum[i] != m.decim_sum || r.decim_error[i] != m.decim_error))) {
          std::snprintf(text, sizeof text, "%s decimated sum at %s is %d/%d/%d, model %d/%d/%d", name,
                        where(n_decim, first_new).c_str(), int(r.decim_valid[i]), r.decim_sum[i],
                        int(r.decim_error[i]), int(m.decim_valid), m.decim_sum, int(m.decim_error));
          problems.push_back(text);
        }
      }
    }
    if (i == 0 && kind == "quiet" && rtl_trip >= 0) {
      std::snprintf(text, sizeof text, "applied channel trips at %s", where(rtl_trip, first_new).c_str());
      problems.insert(problems.begin(), text);
    }
    if (i == 0 && kind == "trip" && rtl_trip != model_trip) {
      std::snprintf(text, sizeof text, "first trip at %s, model at %s", where(rtl_trip, first_new).c_str(),
                    where(model_trip, first_new).c_str());
      problems.insert(problems.begin(), text);
    }
  }
  for (const auto& p : result.access_problems) problems.push_back(p);
  if (!result.copies_agree) problems.push_back("settings copies differ at the end");
  return problems;
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------
std::vector<int> step_samples(Random* random) {
  std::vector<int> samples(kSamples, 0);
  for (int n = kStep; n < kSamples; ++n) {
    if (!random) {
      samples[size_t(n)] = kFullScale;
    } else {
      const int pick = random->range(0, 3);
      samples[size_t(n)] = pick == 0 ? kFullScale : pick == 1 ? -kFullScale - 1 : random->range(-8192, 8191);
    }
  }
  return samples;
}

blm::ChannelSettings random_set(Random& random) {
  std::array<int32_t, 6> coef{};
  for (auto& c : coef) c = random.range(-0x10000, 0x10000);
  return make_set(coef, random.range(-20000, 20000), random.range(-2000, 9000), uint32_t(random.range(0, 15)));
}

bool run_case(const std::string& kind, const std::string& label) {
  int failed = 0;
  for (int offset = kFirstOffset; offset <= kLastOffset; ++offset) {
    Plan plan;
    Random random(uint64_t(offset + 100));
    if (kind == "quiet") {
      plan.old_set = make_set(kShaping, 0x7FFFF, 100, 8);
      plan.new_set = make_set(kZero, 1000, 0x7FFF, 0);
      plan.samples = step_samples(nullptr);
    } else if (kind == "trip") {
      plan.old_set = make_set(kZero, 1000, 100, 8);
      plan.new_set = make_set(kShaping, 2000, 100, 8);
      plan.samples = step_samples(nullptr);
    } else {
      plan.old_set = random_set(random);
      plan.new_set = random_set(random);
      plan.samples = step_samples(&random);
    }
    plan.apply_cycle = kApplyBase + offset;
    const auto problems = compare(plan, simulate(plan), kind);
    if (!problems.empty()) {
      ++failed;
      std::printf("FAIL %s offset %+d: %s\n", label.c_str(), offset, problems[0].c_str());
      for (size_t p = 1; p < problems.size() && p < 4; ++p) std::printf("  %s\n", problems[p].c_str());
      if (problems.size() > 4) std::printf("  and %zu more\n", problems.size() - 4);
    }
  }
  if (failed == 0)
    std::printf("PASS %s, offsets %+d to %+d\n", label.c_str(), kFirstOffset, kLastOffset);
  return failed == 0;
}

// A domain reset of two cycles from apply_cycle + delay. From the third
// cycle on the set must land whole, before that not at all.
bool run_resets() {
  int failed = 0;
  for (int delay = 0; delay <= 8; ++delay) {
    Plan plan;
    plan.old_set = make_set(kShaping, 0x7FFFF, 100, 8);
    plan.new_set = make_set(kZero, 1000, 0x7FFF, 0);
    plan.samples = std::vector<int>(kSamples, 0);
    plan.apply_cycle = kApplyBase;
    plan.reset_cycle = kApplyBase + delay;
    plan.new_expected = delay >= 3;
    const Result result = simulate(plan);
    std::vector<std::string> problems = result.access_problems;
    if (!result.copies_agree) problems.push_back("settings copies differ at the end");
    if (!problems.empty()) {
      ++failed;
      std::printf("FAIL reset %d cycles after APPLY (%s set expected): %s\n", delay,
                  plan.new_expected ? "new" : "old", problems[0].c_str());
      for (size_t p = 1; p < problems.size() && p < 4; ++p) std::printf("  %s\n", problems[p].c_str());
    }
  }
  if (failed == 0) std::printf("PASS reset during an apply, 0 to 8 cycles after the strobe\n");
  return failed == 0;
}

}  // namespace

int main(int argc, char** argv) {
  for (int i = 1; i < argc; ++i)
    if (std::strcmp(argv[i], "+plant") == 0) plant = 1;
  bool ok = true;
  ok = run_case("quiet", "zero coefficients and a low threshold, no trip") && ok;
  ok = run_case("trip", "quiet set replaced by a tripping set") && ok;
  ok = run_case("random", "random full-scale samples and random sets") && ok;
  ok = run_resets() && ok;
  return ok ? 0 : 1;
}
