// Clock-gate enables of the queue manager, bound into each instance of it by a unit bench run.
// Each gate's enable must be low on a cycle without a load of its registers, which the function cannot show (a gate
// left open only costs power), and a queue gate must be high on every cycle with a load. The load cycles are read
// from the queue manager's events, not from its enables. The verdict is printed at the end of the run.
module esw_queue_gate_check;

  int errors = 0;
  int queue_open = 0;
  int reference_open = 0;
  int cycles = 0;

  always @(posedge esw_queue_manager.clock) begin
    if (esw_queue_manager.reset_n === 1'b1) begin
      cycles++;
      for (int q = 0; q < 16; q++) begin
        automatic bit event_q = (esw_queue_manager.apply_valid && esw_queue_manager.apply_queues[q])
            || esw_queue_manager.join_queues[q]
            || (esw_queue_manager.completion_descriptor && esw_queue_manager.completion_queue == 4'(q))
            || (!esw_queue_manager.completion_descriptor && esw_queue_manager.abort_apply
                && esw_queue_manager.abort_queues[q])
            || (esw_queue_manager.enqueue_commit && esw_queue_manager.enqueue_queue == 4'(q))
            || (esw_queue_manager.dequeue_grant && esw_queue_manager.select_queue == 4'(q));
        if (esw_queue_manager.queue_load[q] && !event_q) begin
          errors++;
          if (errors <= 10) $display("QUEUE GATE ERROR cycle %0d: queue %0d gate open on a cycle without a load", cycles, q);
        end
        if (!esw_queue_manager.queue_load[q] && event_q) begin
          errors++;
          if (errors <= 10) $display("QUEUE GATE ERROR cycle %0d: queue %0d gate shut on a cycle with a load", cycles, q);
        end
        if (esw_queue_manager.queue_load[q]) queue_open++;
      end
      for (int g = 0; g < 24; g++) begin
        automatic bit event_g = (esw_queue_manager.reference_set && esw_queue_manager.end_first[7:3] == 5'(g))
            || (esw_queue_manager.release_valid && esw_queue_manager.release_cell[7:3] == 5'(g));
        if (esw_queue_manager.reference_load[g] && !event_g) begin
          errors++;
          if (errors <= 10)
            $display("QUEUE GATE ERROR cycle %0d: reference group %0d gate open on a cycle without a load", cycles, g);
        end
        if (esw_queue_manager.reference_load[g]) reference_open++;
      end
    end
  end

  final begin
    $display("QUEUE GATE %s: %0d errors in %0d cycles; queue gates open %0d gate-cycles of %0d, reference gates %0d of %0d",
             (errors == 0 && cycles > 0) ? "PASS" : "FAIL", errors, cycles, queue_open, 16 * cycles,
             reference_open, 24 * cycles);
  end

endmodule

bind esw_queue_manager esw_queue_gate_check queue_gate_check ();
