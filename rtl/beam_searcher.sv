// Beam searcher top: resets, the two lane receivers, the processing units and their memories, the result
// streamer and the register port. The sample buffer's processing read port is shared by the correlator and
// the LMS engine, which never read at the same time, and the current carrier selects the memory half.
module beam_searcher
  import beam_searcher_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   lane0_clk,
  input  logic                   lane0_rst_n,
  input  logic                   lane1_clk,
  input  logic                   lane1_rst_n,
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst_n,

  input  logic [15:0]            lane0_sample,
  input  logic [2:0]             lane0_stream,
  input  logic                   lane0_valid,
  input  logic                   lane0_slot_start,
  input  logic [15:0]            lane1_sample,
  input  logic [2:0]             lane1_stream,
  input  logic                   lane1_valid,
  input  logic                   lane1_slot_start,

  output logic [31:0]            result_tdata,
  output logic                   result_tvalid,
  output logic                   result_tlast,
  input  logic                   result_tready,

  input  logic                   ctrl_req,
  input  logic                   ctrl_write,
  input  logic [7:0]             ctrl_addr,
  input  logic [31:0]            ctrl_wdata,
  output logic                   ctrl_ack,
  output logic [31:0]            ctrl_rdata,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched in the back end
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // Resets
  logic core_reset_n;
  logic lane0_reset_n;
  logic lane1_reset_n;
  logic ctrl_reset_n;
  logic lane0_clear_core;
  logic lane1_clear_core;
  logic ctrl_clear_core;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_lane0_reset (
    .clk       (lane0_clk),
    .rst_in_n  (lane0_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane0_reset_n)
  );

  reset_sync u_lane1_reset (
    .clk       (lane1_clk),
    .rst_in_n  (lane1_rst_n & core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lane1_reset_n)
  );

  reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_in_n  (ctrl_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ctrl_reset_n)
  );

  // Core-domain copies of the lane and control resets, applied synchronously
  sync_bit #(.STAGES(2)) u_lane0_clear_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (~lane0_rst_n),
    .q     (lane0_clear_core)
  );

  sync_bit #(.STAGES(2)) u_lane1_clear_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (~lane1_rst_n),
    .q     (lane1_clear_core)
  );

  // The control copy must survive a core reset, so its flops have no reset.
  sync_bit #(.STAGES(2)) u_ctrl_clear_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~ctrl_rst_n),
    .q     (ctrl_clear_core)
  );

  // Configuration and shadow set
  logic         enable;
  logic [2:0]   ul_slots;
  logic [127:0] shadow_code;
  logic [95:0]  shadow_user_maps;
  logic [1:0]   shadow_passes;
  logic [15:0]  shadow_step;
  logic [10:0]  shadow_amplitude;
  logic [3:0]   shadow_leak;
  logic [4:0]   shadow_power_shift;
  logic         clear_valid;
  logic [7:0]   clear_address;
  logic         clearing;

  // Lane receivers
  logic         lane0_write_valid;
  logic [7:0]   lane0_write_address;
  logic [1:0]   lane0_write_antenna;
  logic [15:0]  lane0_write_data;
  logic         lane0_aligned;
  logic         lane0_overflow;
  logic         lane0_lost;
  logic         lane0_window_start;
  logic         lane0_complete;
  logic [2:0]   lane0_complete_slot;
  logic         lane1_write_valid;
  logic [7:0]   lane1_write_address;
  logic [1:0]   lane1_write_antenna;
  logic [15:0]  lane1_write_data;
  logic         lane1_aligned;
  logic         lane1_overflow;
  logic         lane1_lost;
  logic         lane1_window_start;
  logic         lane1_complete;
  logic [2:0]   lane1_complete_slot;

  lane_receiver u_lane0 (
    .lane_clk        (lane0_clk),
    .lane_rst_n      (lane0_reset_n),
    .lane_sample     (lane0_sample),
    .lane_stream     (lane0_stream),
    .lane_valid      (lane0_valid),
    .lane_slot_start (lane0_slot_start),
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .lane_clear      (lane0_clear_core),
    .ul_slots        (ul_slots),
    .write_valid     (lane0_write_valid),
    .write_address   (lane0_write_address),
    .write_antenna   (lane0_write_antenna),
    .write_data      (lane0_write_data),
    .aligned         (lane0_aligned),
    .overflow        (lane0_overflow),
    .lost            (lane0_lost),
    .window_start    (lane0_window_start),
    .complete        (lane0_complete),
    .complete_slot   (lane0_complete_slot)
  );

  lane_receiver u_lane1 (
    .lane_clk        (lane1_clk),
    .lane_rst_n      (lane1_reset_n),
    .lane_sample     (lane1_sample),
    .lane_stream     (lane1_stream),
    .lane_valid      (lane1_valid),
    .lane_slot_start (lane1_slot_start),
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .lane_clear      (lane1_clear_core),
    .ul_slots        (ul_slots),
    .write_valid     (lane1_write_valid),
    .write_address   (lane1_write_address),
    .write_antenna   (lane1_write_antenna),
    .write_data      (lane1_write_data),
    .aligned         (lane1_aligned),
    .overflow        (lane1_overflow),
    .lost            (lane1_lost),
    .window_start    (lane1_window_start),
    .complete        (lane1_complete),
    .complete_slot   (lane1_complete_slot)
  );

  // Sample buffer, read by the correlator or the LMS engine
  logic         carrier;
  logic [2:0]   slot;
  logic [15:0]  user_map;
  logic         correlator_read_valid;
  logic [6:0]   correlator_read_address;
  logic         lms_read_valid;
  logic [6:0]   lms_read_address;
  logic         sample_read_valid;
  logic [7:0]   sample_read_address;
  logic [127:0] sample_read_data;
  logic         sample_overrun;

  assign sample_read_valid   = correlator_read_valid | lms_read_valid;
  assign sample_read_address = {carrier, correlator_read_valid ? correlator_read_address : lms_read_address};

  sample_buffer u_sample_buffer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .lane0_write_valid   (lane0_write_valid),
    .lane0_write_address (lane0_write_address),
    .lane0_write_antenna (lane0_write_antenna),
    .lane0_write_data    (lane0_write_data),
    .lane1_write_valid   (lane1_write_valid),
    .lane1_write_address (lane1_write_address),
    .lane1_write_antenna (lane1_write_antenna),
    .lane1_write_data    (lane1_write_data),
    .read_valid          (sample_read_valid),
    .read_address        (sample_read_address),
    .read_data           (sample_read_data),
    .overrun             (sample_overrun)
  );

  // Correlator
  logic         correlator_start;
  logic         correlator_done;
  logic         correlator_reading;
  logic         tap_valid;
  logic [6:0]   tap_shift;
  logic [255:0] tap_data;
  logic         tap_ready;

  midamble_correlator u_correlator (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .start        (correlator_start),
    .code         (shadow_code),
    .read_valid   (correlator_read_valid),
    .read_address (correlator_read_address),
    .read_data    (sample_read_data),
    .tap_valid    (tap_valid),
    .tap_shift    (tap_shift),
    .tap_data     (tap_data),
    .tap_ready    (tap_ready),
    .done         (correlator_done),
    .reading      (correlator_reading)
  );

  // Profile unit and profile store
  logic         profile_start;
  logic         profile_done;
  logic         profile_weight_request;
  logic [7:0]   profile_weight_address;
  logic [1:0]   profile_weight_bank;
  logic         profile_weight_grant;
  logic [47:0]  narrow_data;
  logic         profile_valid;
  logic         profile_write;
  logic [7:0]   profile_address;
  logic [63:0]  profile_wdata;
  logic [63:0]  profile_wmask;
  logic [63:0]  profile_rdata;

  profile_unit u_profile_unit (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .start           (profile_start),
    .carrier         (carrier),
    .slot            (slot),
    .user_map        (user_map),
    .leak            (shadow_leak),
    .power_shift     (shadow_power_shift),
    .tap_valid       (tap_valid),
    .tap_shift       (tap_shift),
    .tap_data        (tap_data),
    .tap_ready       (tap_ready),
    .weight_request  (profile_weight_request),
    .weight_address  (profile_weight_address),
    .weight_bank     (profile_weight_bank),
    .weight_grant    (profile_weight_grant),
    .weight_data     (narrow_data),
    .profile_valid   (profile_valid),
    .profile_write   (profile_write),
    .profile_address (profile_address),
    .profile_wdata   (profile_wdata),
    .profile_wmask   (profile_wmask),
    .profile_rdata   (profile_rdata),
    .done            (profile_done)
  );

  logic         stream_valid;
  logic         stream_carrier;
  logic [7:0]   stream_address;
  logic         stream_grant;
  logic [63:0]  stream_data;

  profile_store u_profile_store (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .profile_valid   (profile_valid),
    .profile_write   (profile_write),
    .profile_carrier (carrier),
    .profile_address (profile_address),
    .profile_wdata   (profile_wdata),
    .profile_wmask   (profile_wmask),
    .profile_rdata   (profile_rdata),
    .stream_valid    (stream_valid),
    .stream_carrier  (stream_carrier),
    .stream_address  (stream_address),
    .stream_grant    (stream_grant),
    .stream_data     (stream_data),
    .clear_valid     (clear_valid),
    .clear_address   (clear_address)
  );

  // LMS engine and weight memory
  logic         lms_start;
  logic         lms_done;
  logic         lms_last_write;
  logic         lms_reading;
  logic         lms_valid;
  logic         lms_write;
  logic [7:0]   lms_address;
  logic [191:0] lms_wdata;
  logic [191:0] lms_rdata;

  lms_engine u_lms (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .start        (lms_start),
    .carrier      (carrier),
    .slot         (slot),
    .user_map     (user_map),
    .passes       (shadow_passes),
    .step         (shadow_step),
    .amplitude    (shadow_amplitude),
    .code         (shadow_code),
    .read_valid   (lms_read_valid),
    .read_address (lms_read_address),
    .read_data    (sample_read_data),
    .lms_valid    (lms_valid),
    .lms_write    (lms_write),
    .lms_address  (lms_address),
    .lms_wdata    (lms_wdata),
    .lms_rdata    (lms_rdata),
    .done         (lms_done),
    .last_write   (lms_last_write),
    .reading      (lms_reading)
  );

  logic         stream_weight_request;
  logic [7:0]   stream_weight_address;
  logic [1:0]   stream_weight_bank;
  logic         stream_weight_grant;

  weight_memory u_weight_memory (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .lms_valid     (lms_valid),
    .lms_write     (lms_write),
    .lms_address   (lms_address),
    .lms_wdata     (lms_wdata),
    .lms_rdata     (lms_rdata),
    .a_request     (profile_weight_request),
    .a_address     (profile_weight_address),
    .a_bank        (profile_weight_bank),
    .a_grant       (profile_weight_grant),
    .b_request     (stream_weight_request),
    .b_address     (stream_weight_address),
    .b_bank        (stream_weight_bank),
    .b_grant       (stream_weight_grant),
    .narrow_data   (narrow_data),
    .clear_valid   (clear_valid),
    .clear_address (clear_address)
  );

  // Sequencer
  logic         sequencer_busy;
  logic         slot_start;
  logic         shadow_load;
  logic         queue_packet;
  logic         queue_carrier;
  logic [2:0]   queue_slot;
  logic [15:0]  queue_user_map;
  logic         queue_overrun;
  logic         slot_mismatch;
  logic         carrier_skipped;
  logic         skipped_carrier;
  logic [1:0]   holds;
  logic [2:0]   held_slot0;
  logic [2:0]   held_slot1;
  logic         corr_cycles_write;
  logic [19:0]  corr_cycles;
  logic         carrier_cycles_write;
  logic [19:0]  carrier_cycles;
  logic         slot_cycles_write;
  logic [19:0]  slot_cycles;

  slot_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .enable               (enable),
    .clearing             (clearing),
    .lane0_complete       (lane0_complete),
    .lane0_complete_slot  (lane0_complete_slot),
    .lane0_window_start   (lane0_window_start),
    .lane0_aligned        (lane0_aligned),
    .lane1_complete       (lane1_complete),
    .lane1_complete_slot  (lane1_complete_slot),
    .lane1_window_start   (lane1_window_start),
    .lane1_aligned        (lane1_aligned),
    .sample_overrun       (sample_overrun),
    .shadow_user_maps     (shadow_user_maps),
    .correlator_done      (correlator_done),
    .correlator_reading   (correlator_reading),
    .profile_done         (profile_done),
    .lms_done             (lms_done),
    .lms_last_write       (lms_last_write),
    .lms_reading          (lms_reading),
    .holds                (holds),
    .held_slot0           (held_slot0),
    .held_slot1           (held_slot1),
    .slot_start           (slot_start),
    .shadow_load          (shadow_load),
    .correlator_start     (correlator_start),
    .profile_start        (profile_start),
    .lms_start            (lms_start),
    .carrier              (carrier),
    .slot                 (slot),
    .user_map             (user_map),
    .queue_packet         (queue_packet),
    .queue_carrier        (queue_carrier),
    .queue_slot           (queue_slot),
    .queue_user_map       (queue_user_map),
    .queue_overrun        (queue_overrun),
    .slot_mismatch        (slot_mismatch),
    .carrier_skipped      (carrier_skipped),
    .skipped_carrier      (skipped_carrier),
    .busy                 (sequencer_busy),
    .corr_cycles_write    (corr_cycles_write),
    .corr_cycles          (corr_cycles),
    .carrier_cycles_write (carrier_cycles_write),
    .carrier_cycles       (carrier_cycles),
    .slot_cycles_write    (slot_cycles_write),
    .slot_cycles          (slot_cycles)
  );

  // Result streamer
  logic packet_dropped;
  logic streamer_busy;

  // Loss flag events of both carriers (release 1.1): a slot mismatch, either lane losing alignment, the
  // clear sweep, and the sequencer disabled
  logic lose_both;

  assign lose_both = slot_mismatch | lane0_lost | lane1_lost | clearing | ~enable;

  result_streamer u_streamer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .queue_packet    (queue_packet),
    .queue_carrier   (queue_carrier),
    .queue_slot      (queue_slot),
    .queue_user_map  (queue_user_map),
    .queue_overrun   (queue_overrun),
    .slot_start      (slot_start),
    .lose_both       (lose_both),
    .skip            (carrier_skipped),
    .skip_carrier    (skipped_carrier),
    .dropped         (packet_dropped),
    .holds           (holds),
    .held_slot0      (held_slot0),
    .held_slot1      (held_slot1),
    .busy            (streamer_busy),
    .weight_request  (stream_weight_request),
    .weight_address  (stream_weight_address),
    .weight_bank     (stream_weight_bank),
    .weight_grant    (stream_weight_grant),
    .weight_data     (narrow_data),
    .profile_valid   (stream_valid),
    .profile_carrier (stream_carrier),
    .profile_address (stream_address),
    .profile_grant   (stream_grant),
    .profile_data    (stream_data),
    .result_tdata    (result_tdata),
    .result_tvalid   (result_tvalid),
    .result_tlast    (result_tlast),
    .result_tready   (result_tready)
  );

  // Register port
  logic        access;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  control_port u_control_port (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_reset_n),
    .ctrl_req       (ctrl_req),
    .ctrl_write     (ctrl_write),
    .ctrl_addr      (ctrl_addr),
    .ctrl_wdata     (ctrl_wdata),
    .ctrl_ack       (ctrl_ack),
    .ctrl_rdata     (ctrl_rdata),
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ctrl_clear     (ctrl_clear_core),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  register_file u_register_file (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .access               (access),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .lane0_aligned        (lane0_aligned),
    .lane1_aligned        (lane1_aligned),
    .sequencer_busy       (sequencer_busy),
    .streamer_busy        (streamer_busy),
    .lane0_overflow       (lane0_overflow),
    .lane1_overflow       (lane1_overflow),
    .lane0_lost           (lane0_lost),
    .lane1_lost           (lane1_lost),
    .slot_mismatch        (slot_mismatch),
    .sample_overrun       (sample_overrun),
    .packet_dropped       (packet_dropped),
    .carrier_skipped      (carrier_skipped),
    .shadow_load          (shadow_load),
    .corr_cycles_write    (corr_cycles_write),
    .corr_cycles          (corr_cycles),
    .carrier_cycles_write (carrier_cycles_write),
    .carrier_cycles       (carrier_cycles),
    .slot_cycles_write    (slot_cycles_write),
    .slot_cycles          (slot_cycles),
    .enable               (enable),
    .ul_slots             (ul_slots),
    .shadow_code          (shadow_code),
    .shadow_user_maps     (shadow_user_maps),
    .shadow_passes        (shadow_passes),
    .shadow_step          (shadow_step),
    .shadow_amplitude     (shadow_amplitude),
    .shadow_leak          (shadow_leak),
    .shadow_power_shift   (shadow_power_shift),
    .clear_valid          (clear_valid),
    .clear_address        (clear_address),
    .clearing             (clearing)
  );

endmodule
