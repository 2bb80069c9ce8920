// Configuration copy and counter snapshot crossings between the ring and core clocks.
module frs_ring_cdc (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_reset_at_ring,
  input  logic [3:0]  config_ctrl,
  input  logic [4:0]  config_prefetch_limit,
  input  logic        config_written,
  input  logic        counter_read,
  input  logic [3:0]  counter_index,             // held by the node for the whole read
  output logic        counter_done,
  output logic [31:0] counter_data,

  // CORE SIDE (ungated clock)
  input  logic        clk,
  input  logic        core_reset,
  input  logic        ring_reset_at_core,
  output logic        config_pending,            // a copy is waiting to be loaded
  output logic        config_load,
  output logic [3:0]  config_load_ctrl,
  output logic [4:0]  config_load_prefetch_limit,
  output logic [3:0]  snapshot_index,
  input  logic [31:0] snapshot_value
);

  // Either reset clears both halves of both crossings. Every toggle and every
  // synchronizer stage is then held at zero while the two clears overlap, so a
  // transfer cut by a reset leaves no half-done handshake behind.
  logic ring_clear;
  logic core_clear;

  assign ring_clear = ring_reset || core_reset_at_ring;
  assign core_clear = core_reset || ring_reset_at_core;

  // CONFIGURATION COPY, RING HALF
  logic       config_request;
  logic       config_acknowledge_sync;
  logic       config_copy_due;
  logic [8:0] config_hold;
  logic       config_idle;
  logic       config_copy_wanted;
  logic       config_launch;

  assign config_idle = config_request == config_acknowledge_sync;
  assign config_copy_wanted = config_copy_due || config_written;
  assign config_launch = !ring_clear && config_copy_wanted && config_idle;

  // A copy is due after either reset, so the core follows a ring reset and gets a
  // full copy after its own.
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      config_request <= 1'b0;
      config_copy_due <= 1'b1;
    end else if (config_launch) begin
      config_request <= !config_request;
      config_copy_due <= 1'b0;
    end else begin
      config_copy_due <= config_copy_wanted;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_launch) begin
      config_hold <= {config_prefetch_limit, config_ctrl};
    end
  end

  // CONFIGURATION COPY, CORE HALF
  logic config_request_sync;
  logic config_acknowledge;

  frs_sync u_config_request_sync (
    .clk(clk),
    .reset(core_clear),
    .data_in(config_request),
    .data_out(config_request_sync)
  );

  assign config_pending = config_request_sync != config_acknowledge;

  // The load comes a cycle after the request is seen, so that the block clock gate,
  // opened from config_pending, is already open for the shadow registers.
  always_ff @(posedge clk) begin
    if (core_clear) begin
      config_load <= 1'b0;
      config_acknowledge <= 1'b0;
    end else begin
      config_load <= config_pending && !config_load;
      if (config_load) begin
        config_acknowledge <= !config_acknowledge;
      end
    end
  end

  assign config_load_ctrl = config_hold[3:0];
  assign config_load_prefetch_limit = config_hold[8:4];

  frs_sync u_config_acknowledge_sync (
    .clk(ring_clk),
    .reset(ring_clear),
    .data_in(config_acknowledge),
    .data_out(config_acknowledge_sync)
  );

  // COUNTER SNAPSHOT, RING HALF
  logic snapshot_request;
  logic snapshot_acknowledge_sync;
  logic snapshot_launched;
  logic snapshot_idle;

  assign snapshot_idle = snapshot_request == snapshot_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      snapshot_request <= 1'b0;
      snapshot_launched <= 1'b0;
    end else if (snapshot_launched) begin
      if (snapshot_idle) begin
        snapshot_launched <= 1'b0;
      end
    end else if (counter_read && snapshot_idle) begin
      snapshot_request <= !snapshot_request;
      snapshot_launched <= 1'b1;
    end
  end

  assign counter_done = snapshot_launched && snapshot_idle;
  assign snapshot_index = counter_index;

  // COUNTER SNAPSHOT, CORE HALF
  logic        snapshot_request_sync;
  logic        snapshot_acknowledge;
  logic        snapshot_pending;
  logic [31:0] snapshot_hold;

  frs_sync u_snapshot_request_sync (
    .clk(clk),
    .reset(core_clear),
    .data_in(snapshot_request),
    .data_out(snapshot_request_sync)
  );

  assign snapshot_pending = snapshot_request_sync != snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_pending) begin
      snapshot_acknowledge <= !snapshot_acknowledge;
    end
  end

  // The holding register has no reset. The ring side may still be reading it in
  // the cycles before it sees a core reset, and a snapshot taken before the reset
  // is a valid answer.
  always_ff @(posedge clk) begin
    if (snapshot_pending && !core_clear) begin
      snapshot_hold <= snapshot_value;
    end
  end

  assign counter_data = snapshot_hold;

  frs_sync u_snapshot_acknowledge_sync (
    .clk(ring_clk),
    .reset(ring_clear),
    .data_in(snapshot_acknowledge),
    .data_out(snapshot_acknowledge_sync)
  );

endmodule
