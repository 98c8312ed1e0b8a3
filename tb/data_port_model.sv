// Data port model

`timescale 1ns/1ps

module data_port_model
  import splitseq_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         send_valid,
  output logic         send_ready,
  input  logic [255:0] send_data,
  input  logic [1:0]   send_eu,
  input  logic [2:0]   send_thread,
  input  logic [31:0]  send_desc,
  input  logic [6:0]   send_rreg,
  input  logic [2:0]   send_rlen,
  input  logic         send_last,
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [1:0]   ret_eu,
  output logic [2:0]   ret_thread,
  output logic [6:0]   ret_reg,
  output logic [31:0]  ret_be,
  output logic [255:0] ret_data,
  input  int           send_ready_pct,
  input  logic         send_hold,
  input  int           delay_min,
  input  int           delay_max,
  input  int           ret_pct,
  input  logic         shuffle,
  input  logic         align,
  input  int           align_phase,
  input  logic [7:0]   read_bank,
  input  logic         hold_returns,
  input  int           burst_beats,
  input  int           burst_period,
  output int           outstanding
);

  typedef struct {
    logic [1:0]   eu;
    logic [2:0]   thread;
    logic [6:0]   register;
    logic [31:0]  be;
    logic [255:0] data;
    longint       due;
    bit           extra;
  } beat_t;

  beat_t  waiting [$];
  beat_t  injected [$];
  beat_t  scripted [$];
  longint cycle;
  longint burst_start;
  int     burst_count;
  int     last_eu;

  initial begin
    send_ready = 0;
    ret_valid = 0;
    ret_eu = 0;
    ret_thread = 0;
    ret_reg = 0;
    ret_be = 0;
    ret_data = 0;
    cycle = 0;
    outstanding = 0;
    burst_start = 0;
    burst_count = 0;
    last_eu = 3;
  end

  // Queue a beat that matches nothing, at once or among the responses after a delay
  function automatic void inject(int eu, int thread, int register, logic [31:0] be, logic [255:0] data,
                                 int delay = -1);
    beat_t beat;
    beat.eu = eu;
    beat.thread = thread;
    beat.register = register;
    beat.be = be;
    beat.data = data;
    beat.due = cycle + delay;
    beat.extra = 1;
    if (delay < 0)
      injected.push_back(beat);
    else
      waiting.push_back(beat);
  endfunction

  // Answer the next SEND that has a response with this beat among others, delay cycles after taking it
  function automatic void script(int register, logic [31:0] be, logic [255:0] data, int delay);
    beat_t beat;
    beat.register = register;
    beat.be = be;
    beat.data = data;
    beat.due = delay;
    beat.extra = 0;
    scripted.push_back(beat);
  endfunction

  function automatic bit response_due(logic [1:0] eu, logic [2:0] thread);
    foreach (waiting[i])
      if (!waiting[i].extra && waiting[i].eu == eu && waiting[i].thread == thread)
        return 1;
    return 0;
  endfunction

  function automatic int register_bank(logic [6:0] register);
    return (register[1:0] + register[3:2]) % 4;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Discard every outstanding response in reset
    if (!rst_n) begin
      waiting.delete();
      injected.delete();
      scripted.delete();
      send_ready <= 0;
      ret_valid <= 0;
    end else begin

      // Take a SEND and schedule its response
      if (send_valid && send_ready && send_last && send_rlen != 0 && scripted.size() == 0) begin
        longint due;
        due = cycle + delay_min + ($urandom % (delay_max - delay_min + 1));
        for (int r = 0; r < send_rlen; r++) begin
          beat_t beat;
          beat.eu = send_eu;
          beat.thread = send_thread;
          beat.register = send_rreg + r;
          beat.be = return_be(send_eu, send_thread, send_desc, send_rreg + r);
          beat.data = return_data(send_eu, send_thread, send_desc, send_rreg + r);
          beat.due = due + (shuffle ? ($urandom % 4) : r);
          beat.extra = 0;
          waiting.push_back(beat);

          // desc[30] asks for one beat beyond rlen after the response
          if (send_desc[30] && r == send_rlen - 1) begin
            beat.data = ~beat.data;
            beat.be = '1;
            beat.due = due + 8;
            beat.extra = 1;
            waiting.push_back(beat);
          end
        end
      end

      // Or the beats scripted for it
      if (send_valid && send_ready && send_last && send_rlen != 0 && scripted.size() > 0) begin
        foreach (scripted[i]) begin
          beat_t beat;
          beat = scripted[i];
          beat.eu = send_eu;
          beat.thread = send_thread;
          beat.due = cycle + scripted[i].due;
          waiting.push_back(beat);
        end
        scripted.delete();
      end

      // Start a new burst window
      if (burst_period > 0 && cycle >= burst_start + burst_period) begin
        burst_start = cycle;
        burst_count = 0;
      end

      // Offer the next beat
      if (!ret_valid || ret_ready) begin
        int pick;
        pick = -1;
        if (injected.size() > 0 && ($urandom % 100) < ret_pct) begin
          ret_valid <= 1;
          ret_eu <= injected[0].eu;
          ret_thread <= injected[0].thread;
          ret_reg <= injected[0].register;
          ret_be <= injected[0].be;
          ret_data <= injected[0].data;
          void'(injected.pop_front());
        end else begin
          for (int i = 0; i < waiting.size(); i++) begin
            if (waiting[i].due > cycle || hold_returns)
              continue;
            if (burst_period > 0 && burst_count >= burst_beats)
              continue;

            // Hold an extra beat until its response is complete
            if (waiting[i].extra && response_due(waiting[i].eu, waiting[i].thread))
              continue;
            if (align && register_bank(waiting[i].register)
                != (read_bank[2*waiting[i].eu +: 2] + align_phase) % 4)
              continue;
            pick = i;
            if (!shuffle || ($urandom % 2) == 0)
              break;
          end

          // Turn to the next EU in burst mode
          if (burst_period > 0 && pick >= 0)
            for (int step = 1; step <= 4; step++) begin
              int found;
              found = -1;
              for (int i = 0; i < waiting.size() && found < 0; i++)
                if (waiting[i].eu == (last_eu + step) % 4 && waiting[i].due <= cycle && !waiting[i].extra)
                  found = i;
              if (found >= 0) begin
                pick = found;
                break;
              end
            end
          if (pick >= 0 && ($urandom % 100) < ret_pct) begin
            burst_count++;
            last_eu = waiting[pick].eu;
            ret_valid <= 1;
            ret_eu <= waiting[pick].eu;
            ret_thread <= waiting[pick].thread;
            ret_reg <= waiting[pick].register;
            ret_be <= waiting[pick].be;
            ret_data <= waiting[pick].data;
            waiting.delete(pick);
          end else begin
            ret_valid <= 0;
          end
        end
      end
      send_ready <= !send_hold && ($urandom % 100) < send_ready_pct;
    end
    outstanding <= waiting.size() + injected.size() + (ret_valid && !ret_ready ? 1 : 0);
  end

endmodule
