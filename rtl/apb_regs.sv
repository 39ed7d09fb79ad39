// Control and status registers: an APB completer in pclk and the flags, counters and snapshot
// registers they report on in clk. CONTROL.clear and CONTROL.snapshot each run a four-phase
// handshake into clk, and the APB write that starts one is held with apb_pready low until the
// acknowledge has fallen again, so the next read sees the result.
module apb_regs (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Only CONTROL is writable, and it has three bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        merge_enable,
  input  logic        credit_overflow_event,
  input  logic        unknown_ack_event,
  input  logic        zero_mask_event,
  input  logic        byte_mismatch_event,
  input  logic        row_event,
  input  logic        write_event,
  input  logic        held_event,
  input  logic        tile_event
);

  // pclk side
  logic        out_of_reset;
  logic        apb_pready_q;
  logic        control_merge_enable;
  logic        transfer_done;
  logic        handshake_write;
  logic        launched;
  logic        launch;
  logic        clear_launch;
  logic        snapshot_launch;

  logic        clear_pending;
  logic        clear_request;
  logic        clear_release;
  logic        clear_pending_next;
  logic        clear_request_next;
  logic        clear_release_next;
  logic        clear_acknowledge_synced;

  logic        snapshot_pending;
  logic        snapshot_request;
  logic        snapshot_release;
  logic        snapshot_pending_next;
  logic        snapshot_request_next;
  logic        snapshot_release_next;
  logic        snapshot_acknowledge_synced;
  logic        snapshot_capture;

  logic [31:0] rows_copy;
  logic [31:0] writes_copy;
  logic [31:0] held_copy;
  logic [31:0] tiles_copy;
  logic [3:0]  status_synced;

  logic        control_select;
  logic        status_select;
  logic        status_read_select;
  logic        rows_select;
  logic        writes_select;
  logic        held_select;
  logic        tiles_select;
  logic        mapped;
  logic        read_capture;
  logic [31:0] read_data;

  // clk side
  logic        clear_request_synced;
  logic        clear_acknowledge;
  logic        clear_action;
  logic        snapshot_request_synced;
  logic        snapshot_acknowledge;
  logic        snapshot_action;
  logic [3:0]  status_events;
  logic [3:0]  status_flags;
  logic [31:0] rows_count;
  logic [31:0] writes_count;
  logic [31:0] held_count;
  logic [31:0] tiles_count;
  logic [31:0] rows_snapshot;
  logic [31:0] writes_snapshot;
  logic [31:0] held_snapshot;
  logic [31:0] tiles_snapshot;

  // Address decode
  assign control_select = (apb_paddr == 12'h000);
  assign status_select = (apb_paddr == 12'h004);
  assign rows_select = (apb_paddr == 12'h008);
  assign writes_select = (apb_paddr == 12'h00c);
  assign held_select = (apb_paddr == 12'h010);
  assign tiles_select = (apb_paddr == 12'h014);
  assign mapped = control_select | status_select | rows_select | writes_select | held_select | tiles_select;

  // STATUS read select
  // Kept as one net because the A1 held flag is ORed into read data bit 4 through it.
  keep_buffer u_status_read_select_keep (
    .in  (status_select),
    .out (status_read_select)
  );

  // Read data and error
  // Captured in the setup phase, and again in every access cycle that waits, so that a
  // transfer started in the last cycle of apb_reset still returns current data.
  assign read_data = ({32{control_select}} & {31'd0, control_merge_enable})
                   | ({32{status_read_select}} & {28'd0, status_synced})
                   | ({32{rows_select}} & rows_copy)
                   | ({32{writes_select}} & writes_copy)
                   | ({32{held_select}} & held_copy)
                   | ({32{tiles_select}} & tiles_copy);
  assign transfer_done = apb_psel & apb_penable & apb_pready;
  assign read_capture = apb_psel & ~transfer_done;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (read_capture) begin
      apb_prdata <= read_data;
      apb_pslverr <= ~mapped;
    end
  end

  // CONTROL
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      control_merge_enable <= 1'b1;
    end else if (transfer_done & apb_pwrite & control_select) begin
      control_merge_enable <= apb_pwdata[0];
    end
  end

  // Handshake launch
  // A CONTROL write with clear or snapshot set launches its handshakes at the first edge of
  // the transfer. Launched stops a second launch while the access phase is still open.
  assign handshake_write = apb_psel & apb_pwrite & control_select & (apb_pwdata[1] | apb_pwdata[2]);
  assign launch = handshake_write & ~launched;
  assign clear_launch = launch & apb_pwdata[1];
  assign snapshot_launch = launch & apb_pwdata[2];

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      launched <= 1'b0;
    end else if (transfer_done) begin
      launched <= 1'b0;
    end else if (launch) begin
      launched <= 1'b1;
    end
  end

  // Clear handshake, pclk side
  // Pending waits for the acknowledge of an earlier handshake, possibly one cut by apb_reset,
  // to fall before the request is raised.
  always_comb begin
    clear_pending_next = clear_pending;
    clear_request_next = clear_request;
    clear_release_next = clear_release;
    if (clear_launch) begin
      clear_pending_next = 1'b1;
    end
    if (clear_pending & ~clear_acknowledge_synced) begin
      clear_pending_next = 1'b0;
      clear_request_next = 1'b1;
    end
    if (clear_request & clear_acknowledge_synced) begin
      clear_request_next = 1'b0;
      clear_release_next = 1'b1;
    end
    if (clear_release & ~clear_acknowledge_synced) begin
      clear_release_next = 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      clear_pending <= 1'b0;
      clear_request <= 1'b0;
      clear_release <= 1'b0;
    end else begin
      clear_pending <= clear_pending_next;
      clear_request <= clear_request_next;
      clear_release <= clear_release_next;
    end
  end

  sync_bit u_clear_acknowledge_sync (
    .clk      (pclk),
    .data_in  (clear_acknowledge),
    .data_out (clear_acknowledge_synced)
  );

  // Snapshot handshake, pclk side
  always_comb begin
    snapshot_pending_next = snapshot_pending;
    snapshot_request_next = snapshot_request;
    snapshot_release_next = snapshot_release;
    if (snapshot_launch) begin
      snapshot_pending_next = 1'b1;
    end
    if (snapshot_pending & ~snapshot_acknowledge_synced) begin
      snapshot_pending_next = 1'b0;
      snapshot_request_next = 1'b1;
    end
    if (snapshot_request & snapshot_acknowledge_synced) begin
      snapshot_request_next = 1'b0;
      snapshot_release_next = 1'b1;
    end
    if (snapshot_release & ~snapshot_acknowledge_synced) begin
      snapshot_release_next = 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_release <= 1'b0;
    end else begin
      snapshot_pending <= snapshot_pending_next;
      snapshot_request <= snapshot_request_next;
      snapshot_release <= snapshot_release_next;
    end
  end

  sync_bit u_snapshot_acknowledge_sync (
    .clk      (pclk),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledge_synced)
  );

  // Counter copies
  // The clk-side snapshot registers are stable from the edge that raised the acknowledge
  // until the next snapshot, so they are sampled here without synchronisers.
  assign snapshot_capture = snapshot_request & snapshot_acknowledge_synced;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      rows_copy <= '0;
      writes_copy <= '0;
      held_copy <= '0;
      tiles_copy <= '0;
    end else if (snapshot_capture) begin
      rows_copy <= rows_snapshot;
      writes_copy <= writes_snapshot;
      held_copy <= held_snapshot;
      tiles_copy <= tiles_snapshot;
    end
  end

  // Ready
  // Low during apb_reset and one cycle after, and through every handshake in progress.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      out_of_reset <= 1'b0;
      apb_pready_q <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
      apb_pready_q <= out_of_reset
                  & ~clear_pending_next & ~clear_request_next & ~clear_release_next
                  & ~snapshot_pending_next & ~snapshot_request_next & ~snapshot_release_next;
    end
  end

  // The internal reset masks ready in the cycle it rises, so no transfer is taken into
  // logic that is already being reset.
  assign apb_pready = apb_pready_q & ~apb_reset;

  // STATUS copy
  for (genvar i = 0; i < 4; i++) begin : g_status_sync
    sync_bit u_status_sync (
      .clk      (pclk),
      .data_in  (status_flags[i]),
      .data_out (status_synced[i])
    );
  end

  // merge_enable into clk
  sync_bit u_merge_enable_sync (
    .clk      (clk),
    .data_in  (control_merge_enable),
    .data_out (merge_enable)
  );

  // Handshakes, clk side
  // Each acknowledge follows its synchronised request even during core_reset, so a reset of
  // either domain alone cannot make request and acknowledge differ and start an action.
  sync_bit u_clear_request_sync (
    .clk      (clk),
    .data_in  (clear_request),
    .data_out (clear_request_synced)
  );

  sync_bit u_snapshot_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_synced)
  );

  always_ff @(posedge clk) begin
    clear_acknowledge <= clear_request_synced;
    snapshot_acknowledge <= snapshot_request_synced;
  end

  assign clear_action = clear_request_synced & ~clear_acknowledge;
  assign snapshot_action = snapshot_request_synced & ~snapshot_acknowledge;

  // Sticky flags
  // An event in the cycle of a clear wins, so the flag stays set.
  assign status_events = {byte_mismatch_event, zero_mask_event, unknown_ack_event, credit_overflow_event};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_flags <= '0;
    end else if (clear_action) begin
      status_flags <= status_events;
    end else begin
      status_flags <= status_flags | status_events;
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_count <= '0;
      writes_count <= '0;
      held_count <= '0;
      tiles_count <= '0;
    end else begin
      rows_count <= rows_count + {31'd0, row_event};
      writes_count <= writes_count + {31'd0, write_event};
      held_count <= held_count + {31'd0, held_event};
      tiles_count <= tiles_count + {31'd0, tile_event};
    end
  end

  // Snapshot registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rows_snapshot <= '0;
      writes_snapshot <= '0;
      held_snapshot <= '0;
      tiles_snapshot <= '0;
    end else if (snapshot_action) begin
      rows_snapshot <= rows_count;
      writes_snapshot <= writes_count;
      held_snapshot <= held_count;
      tiles_snapshot <= tiles_count;
    end
  end

endmodule
