// SDP ring in the 256x32 macro: 32 packet slots of 8 words. Committed staging words are written
// one per cycle from a register, and the packer's reads take the macro only in cycles without a
// write. The free-slot count covers packets still in staging as well as stored ones.
module df_sdp_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        head_ready,
  input  logic [31:0] head_data,
  output logic        pop,
  input  logic        slot_take,
  input  logic        slot_return,
  output logic        ring_free,
  output logic [5:0]  sdp_count,
  input  logic        sdp_rd_req,
  output logic        sdp_rd_grant,
  output logic [31:0] sdp_rd_data,
  output logic        sdp_rd_valid,
  input  logic        sdp_flush
);

  // write side
  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [4:0]  fill_slot;
  logic [2:0]  fill_word;
  logic        packet_stored;

  assign pop = head_ready;
  assign packet_stored = write_pending && write_address[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      fill_slot <= 5'd0;
      fill_word <= 3'd0;
    end else begin
      write_pending <= pop;
      if (pop) begin
        fill_word <= fill_word + 3'd1;
        if (fill_word == 3'd7) begin
          fill_slot <= fill_slot + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      write_address <= {fill_slot, fill_word};
      write_data <= head_data;
    end
  end

  // read side
  logic [4:0] read_slot;
  logic [2:0] read_word;
  logic [5:0] stored;
  logic [5:0] free;
  logic       packet_freed;

  assign sdp_rd_grant = sdp_rd_req && !write_pending && stored != 6'd0 && !sdp_flush;
  assign packet_freed = sdp_rd_grant && read_word == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 5'd0;
      read_word <= 3'd0;
      stored <= 6'd0;
      free <= 6'd32;
      sdp_rd_valid <= 1'b0;
    end else begin
      sdp_rd_valid <= sdp_rd_grant;
      if (sdp_flush) begin
        read_slot <= read_slot + stored[4:0] + {4'd0, packet_stored};
        read_word <= 3'd0;
        stored <= 6'd0;
        free <= free + stored + {5'd0, packet_stored} + {5'd0, slot_return} - {5'd0, slot_take};
      end else begin
        if (sdp_rd_grant) begin
          read_word <= read_word + 3'd1;
          if (read_word == 3'd7) begin
            read_slot <= read_slot + 5'd1;
          end
        end
        stored <= stored + {5'd0, packet_stored} - {5'd0, packet_freed};
        free <= free + {5'd0, packet_freed} + {5'd0, slot_return} - {5'd0, slot_take};
      end
    end
  end

  assign ring_free = free != 6'd0;
  assign sdp_count = stored;

  // macro port, writes first
  logic       macro_enable;
  logic [7:0] macro_address;

  assign macro_enable = write_pending || sdp_rd_grant;
  assign macro_address = write_pending ? write_address : {read_slot, read_word};

  sram_1rw #(
    .WORDS(256),
    .BITS (32)
  ) u_sdp_buf (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (macro_enable),
    .we   (write_pending),
    .addr (macro_address),
    .wdata(write_data),
    .rdata(sdp_rd_data)
  );

endmodule
