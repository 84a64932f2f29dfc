module rpe_tb_cpl
  import rpe_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] data,
  input  logic        valid,
  output logic        ready
);

  logic [31:0] seed = 32'h5EED_0C0C;
  int stall = 0;
  int received = 0;

  initial begin
    ready = 1'b0;
  end

  function automatic string status_name(logic [3:0] status);
    case (status)
      4'd0: return "OK";
      4'd1: return "KEY_MISS";
      4'd2: return "PD_ERR";
      4'd3: return "RIGHTS_ERR";
      4'd4: return "BOUNDS_ERR";
      4'd5: return "XLT_FAIL";
      4'd6: return "HOST_ERR";
      4'd7: return "ABORTED";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  // the completion must be the oldest open frame of its queue pair, but for frames an rx reset dropped
  function automatic void take(logic [63:0] record);
    logic [23:0] qp;
    logic [7:0] opcode;
    logic [3:0] status;
    logic [12:0] length;
    int found;
    int fid;
    int skipped [$];
    qp = record[23:0];
    opcode = record[31:24];
    status = record[35:32];
    length = record[48:36];
    received++;
    if (record[63:49] != 0) begin
      fail($sformatf("completion %h has reserved bits set", record));
    end
    found = -1;
    foreach (pending_frames[i]) begin
      fid = pending_frames[i];
      if (frame_qp[fid] == qp) begin
        if (frame_opcode[fid] == opcode) begin
          found = i;
          break;
        end
        if (!may_drop[fid]) begin
          fail($sformatf("completion of queue pair %h opcode %h came before frame %0d", qp, opcode, fid));
          found = -2;
          break;
        end
        skipped.push_back(i);
      end
    end
    if (found == -1) begin
      fail($sformatf("completion %h matches no open frame", record));
    end
    if (found < 0) begin
      return;
    end

    fid = pending_frames[found];
    pending_frames.delete(found);
    for (int k = skipped.size() - 1; k >= 0; k--) begin
      pending_frames.delete(skipped[k]);
    end
    completed[fid] = 1;
    completion_time[fid] = $realtime;
    completion_status[fid] = status;
    if (length != frame_length[fid]) begin
      fail($sformatf("frame %0d completed with length %0d, sent %0d", fid, length, frame_length[fid]));
    end
    if ((status > 4'd7 || !expect_mask[fid][status[2:0]]) && !(may_abort[fid] && status == ST_ABORTED)) begin
      fail($sformatf("frame %0d of queue pair %h completed %s, expected mask %b", fid, qp,
                     status_name(status), expect_mask[fid]));
    end else if (status == ST_OK && (expect_flags[fid] & FLAG_OPTIONAL) == 0) begin
      check_frame_written(fid);
    end else if (status == ST_OK && (expect_flags[fid] & FLAG_CUT) != 0) begin
      check_cut_written(fid);
    end
  endfunction

  always @(posedge clk) begin
    if (valid && ready) begin
      note_activity();
      take(data);
    end
    if (knob[KNOB_CPL_STALL] != 0) begin
      stall = knob[KNOB_CPL_STALL];
      knob[KNOB_CPL_STALL] = 0;
    end
    if (stall > 0) begin
      stall--;
      ready <= 1'b0;
    end else begin
      ready <= percent(seed, knob[KNOB_CPL_READY]) && reset_done && !scan_active && !scan_shifted;
    end
  end

endmodule
