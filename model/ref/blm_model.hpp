// ============================================================================
// blm_model.hpp : bit-exact reference model of the digitizer
// ============================================================================

#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <map>
#include <optional>
#include <string>
#include <vector>

namespace blm {

using Bytes = std::vector<uint8_t>;

// ----------------------------------------------------------------------------
// Sizes and constants
// ----------------------------------------------------------------------------
constexpr int kChannels       = 16;
constexpr int kAdcChannels    = 8;
constexpr int kSampleBits     = 14;
constexpr int kDiffBits       = 15;
constexpr int kBaselineBits   = 30;
constexpr int kCoefBits       = 18;
constexpr int kCoefTaps       = 6;
constexpr int kFirTaps        = 11;
constexpr int kFirOutBits     = 20;
constexpr int kHoldBits       = 16;
constexpr int kDecimFactor    = 80;
constexpr int kDecimBits      = 24;
constexpr int kEventSamples   = 2048;
constexpr int kSessions       = 4;
constexpr int kMaxOperations  = 64;
constexpr uint32_t kSamplesPerSecond = 80'000'000;

constexpr int kDatagramsPerEvent  = 64;
constexpr int kSamplesPerDatagram = 512;
constexpr int kEventHeaderBytes   = 32;
constexpr int kDatagramBytes      = kEventHeaderBytes + 2 * kSamplesPerDatagram;

constexpr uint16_t kRegisterPort = 50000;
constexpr uint16_t kEventPort    = 50001;
constexpr uint16_t kRegisterMagic = 0xB10C;
constexpr uint16_t kEventMagic    = 0xB1E0;
constexpr uint8_t  kEventVersion  = 1;

// ----------------------------------------------------------------------------
// Bit arithmetic
// ----------------------------------------------------------------------------
int64_t sign_extend(uint64_t value, int bits);
int64_t shift_right(int64_t value, int shift);     // floor, as >>> in the RTL
int64_t saturate(int64_t value, int bits);
bool    fits_signed(int64_t value, int bits);
int     sample_residue(int value);                 // v mod 3, 0 to 2

// ----------------------------------------------------------------------------
// Channel processing
// ----------------------------------------------------------------------------
struct ChannelSettings {
  std::array<int32_t, kCoefTaps> coef{};   // c0 to c5, unit 2^16
  int32_t  threshold = 0;                  // T, 20 bits signed
  int32_t  hold      = 0;                  // H, 16 bits signed
  uint32_t shift     = 0;                  // k, 4 bits

  static ChannelSettings reset_values();
};

struct ChannelOutput {
  int32_t d    = 0;
  int32_t y    = 0;
  bool    hold = false;
  bool    over = false;

  // one decimated window, on the first sample of the next window
  bool    decim_valid  = false;
  int32_t decim_sum    = 0;
  bool    decim_unsync = false;
  bool    decim_error  = false;
};

class Channel {
 public:
  Channel();

  void reset();
  void apply(const ChannelSettings& settings);
  const ChannelSettings& settings() const { return settings_; }

  // window_start marks the sample whose sample count is a multiple of 80
  ChannelOutput step(int sample, bool valid, bool window_start = false, bool unsync = false);

  int64_t baseline_accumulator() const { return accumulator_; }

 private:
  ChannelSettings settings_;
  int64_t accumulator_ = 0;
  std::array<int32_t, kFirTaps - 1> history_{};   // d[n-1] to d[n-10]
  int64_t window_sum_    = 0;
  bool    window_error_  = false;
  bool    last_unsync_   = false;
  bool    first_window_  = true;
};

// ----------------------------------------------------------------------------
// Beam permit
// ----------------------------------------------------------------------------
// Drop conditions are those of the last step: an unmasked channel over, an
// enabled channel blind, or a forced drop (sample domain reset, clock
// monitor). A re-arm is refused while one is present.
class Permit {
 public:
  void reset();     // sample domain reset; enable and mask are kept
  void step(uint16_t over, uint16_t blind, bool forced_drop);
  bool rearm(uint16_t value);     // false when refused

  bool     permit() const { return armed_ && !dropping_; }
  bool     drop_present() const { return dropping_; }
  bool     armed() const { return armed_; }
  uint16_t trips() const { return trips_; }
  uint16_t rearm_count() const { return rearm_count_; }
  uint32_t status() const;        // PERMIT_STATUS

  uint16_t channel_enable = 0xFFFF;
  uint16_t trip_mask      = 0;

 private:
  bool     armed_       = false;
  bool     dropping_    = false;
  uint16_t trips_       = 0;
  uint16_t rearm_count_ = 0;
};

// ----------------------------------------------------------------------------
// Timestamp and coincidence trigger
// ----------------------------------------------------------------------------
struct Timestamp {
  uint32_t seconds = 0;
  uint32_t count   = 0;
  uint64_t packed() const { return (uint64_t(seconds) << 32) | count; }
};

// A second marker loads the seconds of the last time frame, or adds one when
// no time frame came since the last marker. Without a marker the count wraps
// after one second of samples.
class TimestampCounter {
 public:
  void reset();
  void time_frame(uint32_t seconds) {
    pending_seconds_ = seconds;
    waiting_ = true;
  }

  // timestamp of the next sample; marker is a second marker taking effect
  Timestamp step(bool marker);
  bool window_start() const { return current_.count % kDecimFactor == 0; }
  const Timestamp& current() const { return current_; }
  bool time_frame_waiting() const { return waiting_; }

 private:
  Timestamp current_;
  uint32_t  pending_seconds_ = 0;
  bool      waiting_ = false;
  bool      started_ = false;
};

enum TriggerSource : uint8_t {
  kSourceCoincidence = 1 << 0,
  kSourceTiming      = 1 << 1,
  kSourceHost        = 1 << 2,
  kSourceExternal    = 1 << 3,
};

struct TriggerSettings {
  uint16_t channels     = 0;     // TRIGGER_CHANNELS
  uint32_t window       = 1;     // W, 1 to 255
  uint32_t multiplicity = 1;     // M, 1 to 16
  uint32_t holdoff      = 0;     // D, 0 to 2^24 - 1
  uint8_t  sources      = 0;     // TRIGGER_SOURCES, TriggerSource bits
};

// samples after an accepted trigger in which its record is written and a new
// candidate is lost
constexpr uint64_t kRecordWriteSamples = 5;

struct TriggerInputs {
  uint16_t  over     = 0;
  bool      timing   = false;    // timing trigger event in this sample
  bool      host     = false;    // host trigger command in this sample
  bool      external = false;    // level of the synchronized external input
  bool      armed    = true;     // capture buffers armed and record FIFO not full
  bool      unsync   = false;
  Timestamp timestamp;
};

struct TriggerRecord {
  Timestamp timestamp;
  uint16_t  pattern = 0;
  uint8_t   sources = 0;
  uint16_t  lost    = 0;
  bool      unsync  = false;
};

enum class TriggerOutcome { kNone, kAccepted, kSuppressed, kLost };

class CoincidenceTrigger {
 public:
  CoincidenceTrigger() { reset(); }

  void reset();
  void configure(const TriggerSettings& settings) { settings_ = settings; }
  const TriggerSettings& settings() const { return settings_; }

  TriggerOutcome step(const TriggerInputs& inputs);

  const TriggerRecord& record() const { return record_; }   // last accepted
  uint16_t active() const { return active_; }
  bool     coincidence() const { return coincidence_; }
  uint32_t accepted_count() const { return accepted_; }
  uint32_t lost_count() const { return lost_total_; }
  uint32_t suppressed_count() const { return suppressed_; }

 private:
  TriggerSettings settings_;
  std::array<uint32_t, kChannels> window_count_{};
  uint16_t active_       = 0;
  bool     coincidence_  = false;
  bool     external_last_ = false;
  bool     any_accepted_ = false;
  uint64_t since_accept_ = 0;
  uint16_t lost_pending_ = 0;
  uint32_t accepted_     = 0;
  uint32_t lost_total_   = 0;
  uint32_t suppressed_   = 0;
  TriggerRecord record_;
};

// ----------------------------------------------------------------------------
// SECDED codes and RAM words
// ----------------------------------------------------------------------------
struct SecdedCode {
  int data_bits;
  int hamming_bits;      // r; the code has r + 1 check bits
  int check_bits() const { return hamming_bits + 1; }
  int word_bits() const { return data_bits + hamming_bits + 1; }
};

constexpr SecdedCode kCaptureCode{29, 6};
constexpr SecdedCode kSdramCode{26, 5};
constexpr SecdedCode kWord24Code{24, 5};

struct SecdedResult {
  uint64_t data          = 0;
  bool     corrected     = false;
  bool     uncorrectable = false;
};

uint32_t     secded_check(uint64_t data, const SecdedCode& code);
SecdedResult secded_decode(uint64_t data, uint32_t check, const SecdedCode& code);

// whole words with the check bits above the data
uint64_t     secded_encode_word(uint64_t data, const SecdedCode& code);
SecdedResult secded_decode_word(uint64_t word, const SecdedCode& code);

struct CaptureWord {
  int  earlier = 0;
  int  later   = 0;
  bool unsync  = false;
  bool corrected     = false;
  bool uncorrectable = false;
};

uint64_t    pack_capture_word(int earlier, int later, bool unsync);     // 36 bits
CaptureWord unpack_capture_word(uint64_t word);

struct RecorderWord {
  int32_t sum    = 0;
  bool    unsync = false;
  bool    error  = false;      // channel blind or sample error in the sum
  bool    corrected     = false;
  bool    uncorrectable = false;
};

uint32_t     pack_recorder_word(int32_t sum, bool unsync, bool error);  // 32 bits
RecorderWord unpack_recorder_word(uint32_t word);

uint64_t     pack_fifo_word(uint32_t bytes);                            // 36 bits
SecdedResult unpack_fifo_word(uint64_t word);

// ----------------------------------------------------------------------------
// Checksums
// ----------------------------------------------------------------------------
uint32_t crc32(const uint8_t* data, size_t size, uint32_t crc = 0);
uint32_t crc32(const Bytes& data);
uint16_t crc16_timing(const uint8_t* data, size_t size);
uint16_t ipv4_checksum(const uint8_t* header, size_t size);

// ----------------------------------------------------------------------------
// Event datagrams and Ethernet frames
// ----------------------------------------------------------------------------
uint16_t encode_event_sample(int sample, bool unsync, bool uncorrectable);

struct EventData {
  std::array<std::vector<uint16_t>, kChannels> samples;   // 2,048 encoded, oldest first
  TriggerRecord trigger;
  uint32_t event_number  = 0;
  uint32_t sequence_base = 0;      // datagram sequence number of datagram 0
};

struct EventHeader {
  uint16_t magic         = 0;
  uint8_t  version       = 0;
  uint8_t  index         = 0;
  uint32_t event_number  = 0;
  uint32_t seconds       = 0;
  uint32_t count         = 0;
  uint16_t pattern       = 0;
  uint8_t  sources       = 0;
  uint8_t  flags         = 0;
  uint16_t lost          = 0;
  uint16_t uncorrectable = 0;
  uint32_t sequence      = 0;
  uint16_t channel       = 0;
  uint16_t first_sample  = 0;
};

enum EventFlag : uint8_t {
  kFlagUnsync              = 1 << 0,
  kFlagDatagramUncorrected = 1 << 1,
  kFlagEventUncorrected    = 1 << 2,
};

std::vector<Bytes> event_payloads(const EventData& event);
EventHeader        parse_event_header(const uint8_t* payload);

using MacAddress = std::array<uint8_t, 6>;

struct Endpoint {
  MacAddress mac{};
  uint32_t   ip   = 0;
  uint16_t   port = 0;
};

// IPv4 header fields that the documents leave open
struct IpOptions {
  uint16_t identification = 0;
  bool     dont_fragment  = true;
  uint8_t  ttl            = 64;
};

Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source,
                     uint16_t ethertype, const Bytes& payload);   // padded, with FCS
Bytes udp_frame(const Endpoint& source, const Endpoint& destination, const Bytes& payload,
                const IpOptions& options = IpOptions());
std::vector<Bytes> event_frames(const EventData& event, const Endpoint& card,
                                const Endpoint& host, const IpOptions& options = IpOptions());
bool  frame_fcs_ok(const Bytes& frame);

struct UdpDatagram {
  MacAddress source_mac{}, destination_mac{};
  uint32_t   source_ip = 0, destination_ip = 0;
  uint16_t   source_port = 0, destination_port = 0;
  uint16_t   udp_checksum = 0;
  Bytes      payload;
};

// returns nothing for a frame that is not a well-formed IPv4/UDP frame
std::optional<UdpDatagram> parse_udp_frame(const Bytes& frame, std::string* error = nullptr);

// ----------------------------------------------------------------------------
// Timing stream
// ----------------------------------------------------------------------------
constexpr int64_t kTimingPeriodFs = 25'000'000;   // 40 MHz

enum TimingType : uint8_t { kTimingTime = 0x01, kTimingEvent = 0x02 };
enum TimingCode : uint8_t {
  kCodeSecondMarker = 0x01,
  kCodeBeamDump     = 0x10,
  kCodeTrigger      = 0x20,
};

struct TimingFrame {
  uint8_t  type     = 0;
  uint32_t argument = 0;
  uint8_t  code     = 0;
};

Bytes             timing_frame_bytes(const TimingFrame& frame);           // 8 bytes
std::vector<bool> timing_frame_bits(const TimingFrame& frame);            // 80 bits
constexpr int     kTimingFrameGap = 10;     // idle periods the generator puts between frames

// Line level of a bit stream whose period n starts at phase + n * 25 ns. Past
// the end of the bits the line idles at 1.
class TimingWaveform {
 public:
  explicit TimingWaveform(int64_t phase_fs = 0) : phase_(phase_fs) {}
  void append(const std::vector<bool>& bits);
  void append_idle(size_t periods);
  bool level(int64_t time_fs) const;
  int64_t period_start(int64_t period) const { return phase_ + period * kTimingPeriodFs; }
  size_t size() const { return bits_.size(); }
  bool bit(int64_t period) const;

 private:
  int64_t           phase_;
  std::vector<bool> bits_;
};

struct TimingDecoded {
  bool        frame = false;      // a frame ended with this bit
  bool        crc_ok = false;
  TimingFrame value;
};

// Works on one decoded bit per period. Idle bits may come between bytes and
// frames. Out of frame sync, every byte ends a candidate of the last eight
// bytes, and the first with a correct CRC and type 1 or 2 is a frame and sets
// sync. In sync every eighth byte ends a frame, and a wrong CRC drops sync.
// A byte without its stop bit is dropped and drops sync.
class TimingDecoder {
 public:
  void reset();
  TimingDecoded bit(bool value);

  bool     frame_sync() const { return sync_; }
  uint32_t crc_errors() const { return crc_errors_; }
  uint32_t framing_errors() const { return framing_errors_; }

 private:
  TimingDecoded byte(uint8_t value);

  enum class State { kIdle, kData, kStop };
  State    state_ = State::kIdle;
  int      bit_index_ = 0;
  uint8_t  shift_ = 0;
  std::array<uint8_t, 8> bytes_{};
  int      filled_ = 0;
  int      position_ = 0;
  bool     sync_ = false;
  uint32_t crc_errors_ = 0;
  uint32_t framing_errors_ = 0;
};

// What a decoded frame does. The code bits of an event frame act each on
// their own. Frames with a bad CRC or an unknown type do nothing.
struct TimingAction {
  bool     load_seconds  = false;      // time frame: seconds for the next marker
  uint32_t seconds       = 0;
  bool     second_marker = false;
  bool     beam_dump     = false;
  bool     trigger       = false;
};

TimingAction timing_action(const TimingDecoded& decoded);

// ----------------------------------------------------------------------------
// Register protocol
// ----------------------------------------------------------------------------
enum Command : uint8_t { kOpen = 0x01, kExecute = 0x02, kClose = 0x03, kReply = 0x80 };
enum Status : uint8_t {
  kStatusOk = 0, kStatusSequence = 1, kStatusUnknownSession = 2, kStatusMalformed = 3,
};
enum OpStatus : uint8_t {
  kOpOk = 0, kOpNoRegister = 1, kOpInReset = 2, kOpRefused = 3, kOpNotExecuted = 4,
};

struct Operation {
  bool     write   = false;
  uint8_t  status  = 0;
  uint16_t address = 0;
  uint32_t data    = 0;
};

struct Message {
  uint8_t  command  = 0;
  uint8_t  status   = 0;
  uint32_t session  = 0;
  uint32_t sequence = 0;
  std::vector<Operation> operations;
};

Bytes                  encode_message(const Message& message);
std::optional<Message> decode_message(const Bytes& payload, std::string* error = nullptr);

struct AccessResult {
  uint8_t  status = kOpOk;
  uint32_t data   = 0;
};

// The card's registers as the protocol sees them. master is the session slot.
class RegisterSpace {
 public:
  virtual ~RegisterSpace() = default;
  virtual AccessResult read(uint16_t address, int master) = 0;
  virtual AccessResult write(uint16_t address, uint32_t data, int master) = 0;
};

class ProtocolEngine {
 public:
  ProtocolEngine(RegisterSpace& space, uint16_t boot_count = 0, uint8_t reset_count = 0);

  // a control domain reset forgets every session
  void reset(uint8_t reset_count);

  // response payload, or nothing when the datagram is not a request
  std::optional<Bytes> handle(const Bytes& request);

  struct Slot {
    bool     open          = false;
    uint32_t session       = 0;
    uint32_t last_sequence = 0;
    bool     kept          = false;
    uint32_t kept_crc      = 0;
    Bytes    kept_response;
    uint64_t last_use      = 0;
  };

  const Slot& slot(int index) const { return slots_[index]; }
  uint32_t executed_requests() const { return executed_; }

 private:
  int   find_slot(uint32_t session) const;
  Bytes reply(const Message& request, uint8_t status, std::vector<Operation> operations = {});

  RegisterSpace&                 space_;
  uint16_t                       boot_count_;
  uint8_t                        reset_count_;
  uint8_t                        open_count_ = 0;
  uint64_t                       use_clock_  = 0;
  uint32_t                       executed_   = 0;
  std::array<Slot, kSessions>    slots_;
};

// ----------------------------------------------------------------------------
// Registers of the sample domain with a fixed rule
// ----------------------------------------------------------------------------
namespace reg {
constexpr uint16_t kStageCoef0     = 0x1000;
constexpr uint16_t kStageThreshold = 0x1018;
constexpr uint16_t kStageHold      = 0x101C;
constexpr uint16_t kStageShift     = 0x1020;
constexpr uint16_t kApply          = 0x1024;
constexpr uint16_t kStageStatus    = 0x1028;
constexpr uint16_t kChannelEnable  = 0x1040;
constexpr uint16_t kTripMask       = 0x1044;
constexpr uint16_t kPermitStatus   = 0x1048;
constexpr uint16_t kRearm          = 0x104C;
constexpr uint16_t kRearmCount     = 0x1050;
constexpr uint16_t kBlind          = 0x1054;
}  // namespace reg

// Staging set, permit and masks over the model channels. Every other address
// goes to the extra map, or answers "no register".
class CardRegisters : public RegisterSpace {
 public:
  CardRegisters();

  AccessResult read(uint16_t address, int master) override;
  AccessResult write(uint16_t address, uint32_t data, int master) override;

  // a sample domain reset keeps settings and staged values
  void sample_reset();

  std::array<ChannelSettings, kChannels> applied;
  Permit   permit;
  uint16_t blind = 0xFFFF;

  // other registers that read back what was written
  std::map<uint16_t, uint32_t> extra;

  uint16_t written_mask() const { return written_mask_; }
  int      owner() const { return owner_; }

 private:
  void take_over(int master);

  std::array<uint32_t, 9> stage_{};
  uint16_t written_mask_ = 0;
  int      owner_ = 0;
};

// ----------------------------------------------------------------------------
// Post-mortem recorder
// ----------------------------------------------------------------------------
// SDRAM word of one channel for one decimation window
inline uint32_t recorder_word(const ChannelOutput& output, bool blind) {
  return pack_recorder_word(output.decim_sum, output.decim_unsync, output.decim_error || blind);
}

constexpr uint32_t kRecorderWords = 1u << 24;

struct SdramLocation {
  uint32_t bank;
  uint32_t row;
  uint32_t column;
};

// word address of channel c in window w, and its place in the SDRAM
inline uint32_t recorder_address(uint64_t window, int channel) {
  return uint32_t((16 * window + uint64_t(channel)) % kRecorderWords);
}

inline SdramLocation sdram_location(uint32_t address) {
  return {(address >> 22) & 3, (address >> 9) & 0x1FFF, address & 0x1FF};
}

}  // namespace blm
