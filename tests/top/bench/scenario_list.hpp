// ============================================================================
// scenario_list.hpp : scenarios written against the specification
// ============================================================================

#pragma once

#include "report.hpp"

namespace bench {

void latency(Report& report);
void back_to_back(Report& report);
void protocol(Report& report);
void protocol_reload(Report& report);
void staging(Report& report);
void domain_resets(Report& report);
void adc_stop_reset(Report& report);
void adc_absent(Report& report);
void phy_reset(Report& report);
void timing_phase(Report& report);
void upsets(Report& report);
void drift(Report& report);

}  // namespace bench
