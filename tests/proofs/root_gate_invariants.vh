// Root gate helper invariants
wire [2:0] bank0_state = \out.u_sequencer.state [5:3];
wire [2:0] bank1_state = \out.u_sequencer.state [2:0];
wire [2:0] lift_state = \out.u_sequencer.lift_bank  ? bank1_state : bank0_state;
wire [2:0] code_state = \out.u_sequencer.code_bank  ? bank1_state : bank0_state;
wire [2:0] load_state = \out.u_sequencer.load_bank  ? bank1_state : bank0_state;
wire lifting = lift_state == 3'd3;
wire maxima = code_state == 3'd5;
wire coding = code_state == 3'd6;
wire sequencer_busy = \out.u_sequencer.busy ;

always @* begin
  // Bank states
  assert (sequencer_busy == (bank0_state != 3'd0 || bank1_state != 3'd0));
  assert (bank0_state <= 3'd6 && bank1_state <= 3'd6);
  assert (bank0_state != 3'd1 || !\out.u_sequencer.load_bank );
  assert (bank1_state != 3'd1 || \out.u_sequencer.load_bank );
  assert (bank0_state != 3'd3 || !\out.u_sequencer.lift_bank );
  assert (bank1_state != 3'd3 || \out.u_sequencer.lift_bank );
  assert (!(bank0_state == 3'd5 || bank0_state == 3'd6) || !\out.u_sequencer.code_bank );
  assert (!(bank1_state == 3'd5 || bank1_state == 3'd6) || \out.u_sequencer.code_bank );

  // Bank selects, one register a bank for each turn. Both low is allowed, because the model starts
  // with every register at zero, not at its reset value.
  assert (\out.u_sequencer.load_select  == (\out.u_sequencer.load_bank  ? 2'b10 : 2'b01) || \out.u_sequencer.load_select  == 2'b00);
  assert (\out.u_sequencer.lift_select  == (\out.u_sequencer.lift_bank  ? 2'b10 : 2'b01) || \out.u_sequencer.lift_select  == 2'b00);
  assert (\out.u_sequencer.code_select  == (\out.u_sequencer.code_bank  ? 2'b10 : 2'b01) || \out.u_sequencer.code_select  == 2'b00);

  // Start pulses and done handshakes
  assert (!\out.u_sequencer.lift_start  || (\out.u_sequencer.wake  && !\out.u_lifting.running_q  && !\out.u_lifting.done_q ));
  assert (!\out.u_sequencer.dmax_start  || (\out.u_sequencer.wake  && !\out.u_dmax.busy  && !\out.u_dmax.finishing ));
  assert (!\out.u_sequencer.code_start  || (\out.u_sequencer.wake  && !\out.u_coder.busy  && !\out.u_coder.finishing
                                           && !\out.u_packer.active  && !\out.u_packer.pending ));
  assert (!\out.u_sequencer.tile_finished  || (coding && !\out.u_packer.active  && !\out.u_packer.bs_tvalid
                                               && !\out.u_packer.tile_sent ));
  assert (!\out.u_sequencer.coder_finished  || (coding && !\out.u_coder.busy  && !\out.u_coder.finishing ));

  // Each unit runs only in its bank state
  assert (!(\out.u_lifting.running_q  || \out.u_lifting.done_q  || \out.u_sequencer.lift_start ) || lifting);
  assert (!(\out.u_dmax.busy  || \out.u_dmax.finishing  || \out.u_sequencer.dmax_start ) || maxima);
  assert (!(\out.u_coder.busy  || \out.u_coder.finishing  || \out.u_sequencer.code_start ) || coding);
  assert (!(\out.u_packer.active  || \out.u_packer.pending  || \out.u_packer.bs_tvalid  || \out.u_packer.skid_valid
            || \out.u_packer.tile_sent ) || coding);
  assert (!\out.u_sequencer.load_enable  || load_state == 3'd0);

  // Lifting engine
  assert (!\out.u_lifting.done_q  || !\out.u_lifting.running_q );
  assert (\out.u_lifting.running_q  || (\out.u_lifting.tag  == '0 && !\out.u_lifting.bank_rd_en  && !\out.u_lifting.bank_wr_en
                                      && \out.u_lifting.quiet  && \out.u_lifting.arrived_high  == '0
                                      && \out.u_lifting.fill_slot  == '0 && !\out.u_lifting.fill_first ));
  assert (!(\out.u_lifting.bank_rd_en  || \out.u_lifting.bank_wr_en  || |\out.u_lifting.tag ) || sequencer_busy);

  // Maxima pass
  assert (\out.u_dmax.busy  || \out.u_dmax.finishing  || (\out.u_dmax.stage_valid  == 5'd0 && !\out.u_dmax.bank_rd_en
                                                        && !\out.u_dmax.mk_en  && !\out.u_dmax.mx_en  && !\out.u_dmax.maxima_load ));
  assert (!\out.u_dmax.finishing  || !\out.u_dmax.busy );
  assert (!(\out.u_dmax.mk_en  || \out.u_dmax.mx_en  || \out.u_dmax.bank_rd_en  || \out.u_dmax.maxima_load
            || |\out.u_dmax.stage_valid ) || sequencer_busy);

  // Coder
  assert (\out.u_coder.busy  || (\out.u_coder.stage_valid  == 5'd0 && !\out.u_coder.bank_rd_en  && !\out.u_coder.mk_en
                                 && !\out.u_coder.mx_en ));
  assert (\out.u_coder.busy  || \out.u_coder.finishing  || !(\out.u_coder.word_load  || \out.u_coder.parent_load
                                                           || \out.u_coder.maxima_load ));
  assert (!\out.u_coder.bits_last  || (\out.u_coder.busy  && \out.u_coder.issue_done  && \out.u_coder.stage_valid  == 5'd0
                                      && \out.u_coder.fill  == 4'd0 && !\out.u_coder.bits_valid ));
  assert (!\out.u_coder.finishing  || !\out.u_coder.busy );
  assert (!(\out.u_coder.mk_en  || \out.u_coder.mx_en  || \out.u_coder.bank_rd_en  || \out.u_coder.word_load
            || \out.u_coder.parent_load  || \out.u_coder.maxima_load  || |\out.u_coder.stage_valid ) || sequencer_busy);

  // Packer
  assert (!\out.u_packer.cut  || !\out.u_packer.active );
  assert (!\out.u_packer.pending );
  assert (!\out.u_packer.skid_valid  || \out.u_packer.bs_tvalid );
  assert (!(\out.u_packer.bs_tvalid  && \out.u_packer.bs_tlast ) || (!\out.u_packer.skid_valid  && !\out.u_packer.active ));
  assert (!(\out.u_packer.skid_valid  && \out.u_packer.skid_last ) || !\out.u_packer.active );
  assert (!\out.u_packer.tile_sent  || (!\out.u_packer.active  && !\out.u_packer.skid_valid ));

  // Loader
  assert (\out.u_loader.accepted  == 10'(\out.u_loader.beat  + \out.u_loader.count ));
  assert (\out.u_loader.count  != 2'd3);
  assert (\out.u_loader.step  != 2'd3 && (\out.u_loader.count  != 2'd0 || \out.u_loader.step  == 2'd0));
  assert (!(|\out.u_loader.beat  || \out.u_loader.step  == 2'd2 || \out.u_loader.hold  || \out.u_loader.done_q
            || \out.u_loader.error_q ) || load_state == 3'd1);
  assert (!(\out.u_loader.hold  || \out.u_loader.done_q ) || !\out.u_loader.ready_q );
  assert (!\out.u_loader.hold  || \out.u_loader.accepted  == 10'd0);
  assert (!((\out.u_loader.ready_q  || |\out.u_loader.count  || |\out.u_loader.accepted ) && \out.u_loader.beat  == 10'd0
            && \out.u_loader.step  == 2'd0 && !\out.u_loader.hold  && !\out.u_loader.done_q )
          || (load_state == 3'd0 && !\out.u_loader.bank_wr_en ));
  assert (!(\out.u_loader.beat  == 10'd0 && \out.u_loader.step  == 2'd1) || \out.u_loader.bank_wr_en );

  // Bank macros and read registers
  assert (!(|\out.u_bank0.men_q  || |\out.u_bank1.men_q ) || sequencer_busy || \out.u_loader.bank_wr_en );
  assert (!(|\out.u_bank0.reading_q  || |\out.u_bank1.reading_q ) || sequencer_busy || \out.u_sequencer.wake );
end
