// Power-up from random flip-flop values

  // power-up pause of sdram_ctrl, 25,000 cycles of clk_sdram
  localparam realtime POWER_UP_PAUSE = 25000 * 8.0;
  localparam realtime BUTTON_FREE = 200.0, BUTTON_HELD = 2000.0;

  // Give every variable of the run an initializer, because the run starts
  // with random values in the others (+verilator+rand+reset+2).
  bit          power_watch = 0;
  realtime     button_released = 0.0;
  realtime     first_precharge = -1.0, first_mode = -1.0, first_active = -1.0;
  int unsigned early_commands = 0, refreshes = 0;

  // Sample the pins on the falling edge of sdram_clk, half a cycle after
  // the command registers change, as the sdram_command fault does.
  always @(negedge sdram_clk)
    if (power_watch && sdram_cke && !sdram_cs_n) begin
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b111: ;
        3'b010:
          if (first_precharge < 0.0 && sdram_a[10]) first_precharge = $realtime;
          else if (first_precharge < 0.0) early_commands++;
        3'b001:
          if (first_precharge < 0.0) early_commands++;
          else if (first_mode < 0.0) refreshes++;
        3'b000:
          if (first_precharge < 0.0) early_commands++;
          else if (first_mode < 0.0) first_mode = $realtime;
        3'b011:
          if (first_precharge < 0.0) early_commands++;
          else if (first_active < 0.0) first_active = $realtime;
        default:
          if (first_precharge < 0.0) early_commands++;
      endcase
      if (first_precharge < 0.0 && early_commands != 0 && early_commands <= 4)
        $display("top_power: ERROR command %b at the pins %0.3f us after the release",
                 {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n}, ($realtime - button_released) / 1000.0);
    end

  // time from the release, in microseconds, or "none"
  function automatic string after_release(input realtime moment);
    if (moment < 0.0) return "none";
    return $sformatf("%0.3f us", (moment - button_released) / 1000.0);
  endfunction

  task automatic run_power_up();
    realtime limit;
    $display("top_power: power-up with the button free for %0.0f ns, then pressed for %0.1f us",
             BUTTON_FREE, BUTTON_HELD / 1000.0);
    jobs_watched = 0;
    source.ppm = 80.0;
    host.ppm = 30.0;

    // press and release the button
    btn_rst_n = 1;
    #(BUTTON_FREE);
    btn_rst_n = 0;
    #(BUTTON_HELD);
    btn_rst_n = 1;
    button_released = $realtime;
    power_watch = 1;
    jobs_watched = 1;
    $asserton;
    $display("top_power: button released at %0.3f us, assertions on", button_released / 1000.0);

    // wait for the first access after the mode load
    limit = button_released + 1.0e6;
    while (first_active < 0.0 && $realtime < limit) #(1000.0);
    #(1000.0);
    $display("top_power: after the release PRECHARGE ALL at %s, %0d AUTO REFRESH, LOAD MODE REGISTER at %s, first ACTIVE at %s",
             after_release(first_precharge), refreshes, after_release(first_mode), after_release(first_active));

    // check the pause and the sequence at the pins and in the model
    check(early_commands == 0 && first_precharge >= 0.0 && first_precharge - button_released >= POWER_UP_PAUSE,
          $sformatf("the pins carry only NOP and deselect for %0.0f us after the release, then PRECHARGE ALL (%s, %0d other commands)",
                    POWER_UP_PAUSE / 1000.0, after_release(first_precharge), early_commands));
    check(memory.init_done && memory.rule_errors[R_INIT] == 0 && refreshes >= 2 && first_mode >= 0.0 &&
          first_active > first_mode,
          $sformatf("the SDRAM model sees a whole initialization before the first ACTIVE (%0d violations)",
                    memory.rule_errors[R_INIT]));
    check(memory.errors == 0, "no SDRAM timing violation");
    memory.report();
  endtask
