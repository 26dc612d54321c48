// Checker binds of the testbench

bind pcl_trie_stage pcl_trie_stage_checker u_checker (.*, .enable(pcl_tb.checks_enabled));
bind pcl_rule_stage pcl_rule_stage_checker u_checker (.*, .enable(pcl_tb.checks_enabled));

bind pcl_engine pcl_engine_monitor u_port_monitor (.*, .enable(pcl_tb.checks_enabled));
bind pcl_engine pcl_ring_fault u_ring_fault (.*, .armed(pcl_tb.ring_fault_armed),
                                        .header(pcl_tb.ring_fault_header));
