// ============================================================================
// timing.cpp : timing stream frames, waveform and decoder
// ============================================================================

#include "blm_model.hpp"

namespace blm {

// ----------------------------------------------------------------------------
// Frame encoder
// ----------------------------------------------------------------------------
Bytes timing_frame_bytes(const TimingFrame& frame) {
  Bytes bytes = {frame.type,
                 uint8_t(frame.argument >> 24), uint8_t(frame.argument >> 16),
                 uint8_t(frame.argument >> 8), uint8_t(frame.argument),
                 frame.code};
  const uint16_t crc = crc16_timing(bytes.data(), bytes.size());
  bytes.push_back(uint8_t(crc >> 8));
  bytes.push_back(uint8_t(crc));
  return bytes;
}

std::vector<bool> timing_frame_bits(const TimingFrame& frame) {
  std::vector<bool> bits;
  for (uint8_t byte : timing_frame_bytes(frame)) {
    bits.push_back(false);
    for (int i = 7; i >= 0; --i) bits.push_back((byte >> i) & 1);
    bits.push_back(true);
  }
  return bits;
}

// ----------------------------------------------------------------------------
// Waveform
// ----------------------------------------------------------------------------
void TimingWaveform::append(const std::vector<bool>& bits) {
  bits_.insert(bits_.end(), bits.begin(), bits.end());
}

void TimingWaveform::append_idle(size_t periods) { bits_.insert(bits_.end(), periods, true); }

bool TimingWaveform::bit(int64_t period) const {
  if (period < 0 || period >= int64_t(bits_.size())) return true;
  return bits_[size_t(period)];
}

// A period is high for a quarter of its length for a 0 and three quarters
// for a 1, starting with its rising edge.
bool TimingWaveform::level(int64_t time_fs) const {
  const int64_t offset = time_fs - phase_;
  int64_t period = offset / kTimingPeriodFs;
  if (offset < 0 && offset % kTimingPeriodFs != 0) --period;
  const int64_t within = offset - period * kTimingPeriodFs;
  const int64_t high = bit(period) ? 3 * kTimingPeriodFs / 4 : kTimingPeriodFs / 4;
  return within < high;
}

// ----------------------------------------------------------------------------
// Decoder
// ----------------------------------------------------------------------------
void TimingDecoder::reset() {
  state_ = State::kIdle;
  bit_index_ = 0;
  shift_ = 0;
  bytes_.fill(0);
  filled_ = 0;
  position_ = 0;
  sync_ = false;
  crc_errors_ = 0;
  framing_errors_ = 0;
}

TimingDecoded TimingDecoder::bit(bool value) {
  switch (state_) {
    case State::kIdle:
      if (!value) {
        state_ = State::kData;
        bit_index_ = 0;
        shift_ = 0;
      }
      break;

    case State::kData:
      shift_ = uint8_t(shift_ << 1 | uint8_t(value));
      if (++bit_index_ == 8) state_ = State::kStop;
      break;

    case State::kStop:
      state_ = State::kIdle;
      if (value) return byte(shift_);
      ++framing_errors_;
      sync_ = false;
      break;
  }
  return TimingDecoded();
}

TimingDecoded TimingDecoder::byte(uint8_t value) {
  for (int i = 0; i < 7; ++i) bytes_[size_t(i)] = bytes_[size_t(i + 1)];
  bytes_[7] = value;
  if (filled_ < 8) ++filled_;

  TimingDecoded out;
  const bool crc_ok = filled_ == 8 && crc16_timing(bytes_.data(), 6) == uint16_t(bytes_[6] << 8 | bytes_[7]);
  if (!sync_) {
    if (!crc_ok || (bytes_[0] != kTimingTime && bytes_[0] != kTimingEvent)) return out;
    sync_ = true;
    position_ = 0;
  } else if (++position_ < 8) {
    return out;
  } else {
    position_ = 0;
    if (!crc_ok) {
      ++crc_errors_;
      sync_ = false;
    }
  }

  out.frame = true;
  out.crc_ok = crc_ok;
  out.value.type = bytes_[0];
  out.value.argument = uint32_t(bytes_[1]) << 24 | uint32_t(bytes_[2]) << 16 | uint32_t(bytes_[3]) << 8 | bytes_[4];
  out.value.code = bytes_[5];
  return out;
}

// ----------------------------------------------------------------------------
// Frame effects
// ----------------------------------------------------------------------------
TimingAction timing_action(const TimingDecoded& decoded) {
  TimingAction action;
  if (!decoded.frame || !decoded.crc_ok) return action;
  if (decoded.value.type == kTimingTime) {
    action.load_seconds = true;
    action.seconds = decoded.value.argument;
  } else if (decoded.value.type == kTimingEvent) {
    action.second_marker = (decoded.value.code & kCodeSecondMarker) != 0;
    action.beam_dump = (decoded.value.code & kCodeBeamDump) != 0;
    action.trigger = (decoded.value.code & kCodeTrigger) != 0;
  }
  return action;
}

}  // namespace blm
