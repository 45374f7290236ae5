// Dispatch scoreboard: every channel's methods in ring order, none lost or repeated.

  longint dispatch_total;
  longint dispatch_window_count;
  bit dispatch_window_open;
  bit channel_stopped[int];             // channels that must dispatch nothing now

  always @(posedge clk)
    if (core_active && disp_valid && disp_ready) begin
      string message;
      int chid;
      chid = int'(disp_data[56:48]);
      message = model.dispatch(disp_data);
      if (message != "")
        fail(message);
      if (channel_stopped.exists(chid) && channel_stopped[chid])
        fail($sformatf("channel %0d dispatched %h after it was disabled and left its slot", chid, disp_data));
      dispatch_total++;
      if (dispatch_window_open)
        dispatch_window_count++;
    end

  function automatic void scoreboard_defaults();
    dispatch_total = 0;
    dispatch_window_count = 0;
    dispatch_window_open = 0;
  endfunction

  // Every expected method dispatched and every doorbell accepted. It runs at the end of a run and
  // before each reset that follows traffic, since a reset empties the model's queues.
  function automatic void stream_checks(string when);
    if (model.outstanding() > 0) begin
      fail($sformatf("%s with %0d expected methods not dispatched", when, model.outstanding()));
      report_outstanding();
    end
    if (doorbell_queue.size() > 0 || doorbell_pending)
      fail($sformatf("%s with %0d doorbells not accepted", when, doorbell_queue.size() + int'(doorbell_pending)));
  endfunction

  function automatic void reset_checks();
    stream_checks($sformatf("reset in cycle %0d", cycle));
  endfunction

  // End of run
  function automatic void finish_checks();
    stream_checks("run ends");
    $display("vh_tb: %0d methods dispatched, %0d hub requests, %0d releases, %0d doorbells, round trip %0d to %0d cycles, %0d returns reordered",
             dispatch_total, hub_requests, releases_sent, doorbells_accepted, hub_round_trip_min, hub_round_trip_max, hub_reordered);
  endfunction
