module hcl_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        control_request,
  output logic        control_enable,
  output logic [7:0]  control_mask,
  output logic [3:0]  control_tag,
  input  logic        control_acknowledge,
  input  logic        control_wanted,
  output logic        snapshot_request,
  input  logic        core_acknowledge,
  input  logic        link_acknowledge,
  input  logic        running,
  input  logic [7:0]  split_seen,
  output logic [5:0]  counter_address,
  output logic        region_select,
  output logic        link_select,
  input  logic [31:0] region_read_data,
  input  logic [31:0] link_read_data
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_REGION_MASK = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME_TAG = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h010;

  logic        ctrl_enable;
  logic [7:0]  ctrl_mask;
  logic [3:0]  ctrl_tag;

  logic        control_pending;
  logic        control_acknowledge_sync;
  logic        control_wanted_sync;
  logic        control_active;
  logic        control_busy;
  logic        control_start;

  logic        core_acknowledge_sync;
  logic        link_acknowledge_sync;
  logic        snapshot_busy;

  logic        running_sync;
  logic [7:0]  split_sync;

  logic        control_address;
  logic        status_address;
  logic        snapshot_address;
  logic        region_address;
  logic        link_address;
  logic        counter_selected;
  logic        error;
  logic        hold;
  logic        respond;
  logic        transfer_done;
  logic        write_done;
  logic [31:0] read_value;

  // address decode
  assign control_address = (paddr == ADDRESS_CTRL) | (paddr == ADDRESS_REGION_MASK) | (paddr == ADDRESS_FRAME_TAG);
  assign status_address = paddr == ADDRESS_STATUS;
  assign snapshot_address = paddr == ADDRESS_SNAPSHOT;
  assign region_address = (paddr[11:8] == 4'h1) & (paddr[4:2] <= 3'd4) & (paddr[1:0] == 2'd0);
  assign link_address = (paddr[11:4] == 8'h20) & (paddr[3:2] != 2'd3) & (paddr[1:0] == 2'd0);
  assign counter_selected = region_address | link_address;

  assign error = pwrite ? ~(control_address | snapshot_address) : ~(control_address | status_address | counter_selected);

  // wait states while a handshake of the same kind is busy, so that a counter
  // read loads prdata and pready only while no snapshot is in progress
  assign hold = pwrite ? (control_address & control_active) | (snapshot_address & snapshot_busy) : counter_selected & snapshot_busy;

  assign transfer_done = psel & penable & pready;
  assign write_done = transfer_done & pwrite & ~error;
  assign respond = psel & ~transfer_done & ~hold;

  // read mux
  always_comb begin
    read_value = '0;
    if (paddr == ADDRESS_CTRL)
      read_value[0] = ctrl_enable;
    if (paddr == ADDRESS_REGION_MASK)
      read_value[7:0] = ctrl_mask;
    if (paddr == ADDRESS_FRAME_TAG)
      read_value[3:0] = ctrl_tag;
    if (status_address)
      read_value = {16'd0, split_sync, 5'd0, snapshot_busy, control_busy, running_sync};
    if (region_address)
      read_value = region_read_data;
    if (link_address)
      read_value = link_read_data;
  end

  // read chain select, to the counter blocks
  assign counter_address = paddr[7:2];
  assign region_select = region_address;
  assign link_select = link_address;

  // response, set up one cycle ahead of the access phase
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= respond;
      pslverr <= respond & error;
      if (respond && !pwrite)
        prdata <= read_value;
    end
  end

  // apb copies of the control registers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ctrl_enable <= 1'b0;
      ctrl_mask <= '0;
      ctrl_tag <= '0;
    end else if (write_done) begin
      if (paddr == ADDRESS_CTRL)
        ctrl_enable <= pwdata[0];
      if (paddr == ADDRESS_REGION_MASK)
        ctrl_mask <= pwdata[7:0];
      if (paddr == ADDRESS_FRAME_TAG)
        ctrl_tag <= pwdata[3:0];
    end
  end

  // control handshake; a repeat for the core waits for a control write in
  // progress, so that write never sees a handshake start under it
  assign control_active = control_pending | control_request | control_acknowledge_sync;
  assign control_busy = control_active | control_wanted_sync;
  assign control_start = ~control_request & ~control_acknowledge_sync & (control_pending | (control_wanted_sync & ~(psel & pwrite & control_address)));

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      control_pending <= 1'b0;
      control_request <= 1'b0;
    end else begin
      if (write_done && control_address)
        control_pending <= 1'b1;
      else if (control_start)
        control_pending <= 1'b0;
      if (control_start)
        control_request <= 1'b1;
      else if (control_acknowledge_sync)
        control_request <= 1'b0;
    end
  end

  // transfer data has no reset, so an apb reset never sends the defaults
  always_ff @(posedge pclk) begin
    if (control_start) begin
      control_enable <= ctrl_enable;
      control_mask <= ctrl_mask;
      control_tag <= ctrl_tag;
    end
  end

  hcl_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk      (pclk),
    .async_in ({control_wanted, control_acknowledge}),
    .sync_out ({control_wanted_sync, control_acknowledge_sync})
  );

  // snapshot handshake
  assign snapshot_busy = snapshot_request | core_acknowledge_sync | link_acknowledge_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn)
      snapshot_request <= 1'b0;
    else if (write_done && snapshot_address)
      snapshot_request <= 1'b1;
    else if (core_acknowledge_sync && link_acknowledge_sync)
      snapshot_request <= 1'b0;
  end

  hcl_sync #(
    .WIDTH (2)
  ) u_snapshot_sync (
    .clk      (pclk),
    .async_in ({core_acknowledge, link_acknowledge}),
    .sync_out ({core_acknowledge_sync, link_acknowledge_sync})
  );

  // core status, quasi-static
  hcl_sync #(
    .WIDTH (9)
  ) u_status_sync (
    .clk      (pclk),
    .async_in ({split_seen, running}),
    .sync_out ({split_sync, running_sync})
  );

endmodule
