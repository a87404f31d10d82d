name,figure,value
piombino,excepted_endpoints,14969
piombino,exceptions,25
piombino,hold_slack_ns,-0.020351
piombino,max_delays_ns,8.68
piombino,multicycles,3
piombino,period_ns,8.68
piombino,setup_slack_ns,-2.25397
piombino,timed_endpoints,78543
