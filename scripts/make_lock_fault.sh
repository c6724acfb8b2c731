#!/usr/bin/env bash
# Second make in one clone

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0

# Count one result and print it
result() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $2"
    else
        failed=$((failed + 1))
        echo "FAIL $2"
    fi
}

# Wait up to 10 s for a file that a running process leaves
wait_for() {
    local attempt
    for attempt in $(seq 100); do
        if [ -e $1 ]; then
            return 0
        fi
        if ! kill -0 $2 2> /dev/null; then
            return 1
        fi
        sleep 0.1
    done
    return 1
}

# Copy the make files into a scratch clone, which has a lock of its own,
# because the make that runs this check holds this clone's lock
copy=build/make_lock
rm -rf $copy
mkdir -p $copy/scripts $copy/stand_in
cp -r Makefile *.mk tools $copy/
cp scripts/make_signoff.sh scripts/hold_make_lock.sh $copy/scripts/
cat > $copy/probe.mk << 'EOF'
.PHONY: hold probe
hold:
	@$(MAKE) --no-print-directory -f Makefile -f probe.mk probe > nested.log 2>&1; echo $$? > nested.status
	@scripts/make_signoff.sh --dry-run --levels channel > nested_signoff.log 2>&1; echo $$? > nested_signoff.status
	@echo $$$$ > recipe.pid; touch ready; while [ ! -e release ]; do sleep 0.2; done
probe:
	@echo probe ran
EOF

# Stand in for make under the sign-off driver: run a real make below the
# driver, then wait, then fail, so that the driver starts no sign-off run
cat > $copy/stand_in/make << EOF
#!/bin/sh
$(command -v make) -f Makefile -f probe.mk probe > driver_nested.log 2>&1
echo \$? > driver_nested.status
touch driver_ready
while [ ! -e driver_release ]; do sleep 0.2; done
exit 1
EOF
chmod +x $copy/stand_in/make

# Start every make below as if from a shell of its own, with nothing
# inherited from a make that runs this check
fresh=(env -u BUILD_LOCK -u MAKELEVEL -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES)
probe=(make -C $copy -f Makefile -f probe.mk probe)

# Run a probe make beside a holder, which must stop before its recipe
refused() {
    local log=$copy/$1.log status
    "${fresh[@]}" "${probe[@]}" > $log 2>&1
    status=$?
    sed 's/^/  /' $log
    [ $status != 0 ] && grep -q "another make is running" $log && ! grep -q "^probe ran" $log
    result $? "$2: refused (exit $status)"
}

# Start a make that holds the scratch clone
echo "starting a make that holds $copy"
"${fresh[@]}" make -C $copy -f Makefile -f probe.mk hold > $copy/holder.log 2>&1 &
holder=$!
if ! wait_for $copy/ready $holder; then
    result 1 "holder: its recipe did not start within 10 s"
    cat $copy/holder.log
    kill $holder 2> /dev/null
    touch $copy/release
    echo "$passed passed, $failed failed"
    exit 1
fi

# Check that the make and the driver below the holder went on
status=$(cat $copy/nested.status)
grep -q "^probe ran" $copy/nested.log && [ "$status" = 0 ]
result $? "make below the holder: ran (exit $status)"
status=$(cat $copy/nested_signoff.status)
grep -q "^dry run: nothing was run" $copy/nested_signoff.log && [ "$status" = 0 ]
result $? "sign-off driver below the holder: ran (exit $status)"

# Start a second make and the driver beside the holder
echo "starting a second make beside the holder"
refused second "second make"
echo "starting the sign-off driver beside the holder"
"${fresh[@]}" $copy/scripts/make_signoff.sh --dry-run --levels channel > $copy/second_driver.log 2>&1
status=$?
sed 's/^/  /' $copy/second_driver.log | head -3
[ $status != 0 ] && grep -q "another make is running" $copy/second_driver.log \
    && ! grep -q "^dry run: nothing was run" $copy/second_driver.log
result $? "sign-off driver beside the holder: refused (exit $status)"

# Kill the holder alone, as a make is killed whose recipe still runs, and
# see a second make refused while that recipe lives
recipe=$(cat $copy/recipe.pid)
echo "killing the holder, process $holder, with its recipe, process $recipe, running"
kill -KILL $holder
wait $holder 2> /dev/null
kill -0 $recipe 2> /dev/null
result $? "holder's recipe: runs on after the holder was killed"
echo "starting a second make while the killed holder's recipe runs"
refused orphan "second make beside the killed holder's recipe"

# End the recipe and see the lock come free within 5 s
echo "ending the holder's recipe"
touch $copy/release
start=$SECONDS
status=1
while [ $((SECONDS - start)) -lt 5 ]; do
    if ! kill -0 $recipe 2> /dev/null \
        && "${fresh[@]}" "${probe[@]}" > $copy/after_holder.log 2>&1; then
        status=0
        break
    fi
    sleep 0.2
done
grep -q "^probe ran" $copy/after_holder.log
result $((status | $?)) "lock released once the killed holder's recipe ended (within $((SECONDS - start + 1)) s)"

# Start the driver on its own, which must hold the lock for its makes
echo "starting the sign-off driver on its own"
"${fresh[@]}" PATH=$PWD/$copy/stand_in:$PATH $copy/scripts/make_signoff.sh --levels channel > $copy/driver.log 2>&1 &
driver=$!
if wait_for $copy/driver_ready $driver; then
    status=$(cat $copy/driver_nested.status)
    grep -q "^probe ran" $copy/driver_nested.log && [ "$status" = 0 ]
    result $? "make below the sign-off driver: ran (exit $status)"
    echo "starting a make beside the sign-off driver"
    refused beside_driver "make beside the sign-off driver"
else
    result 1 "sign-off driver: its first make did not start within 10 s"
    cat $copy/driver.log
fi
touch $copy/driver_release
wait $driver
"${fresh[@]}" "${probe[@]}" > $copy/after_driver.log 2>&1
status=$?
grep -q "^probe ran" $copy/after_driver.log
result $((status | $?)) "lock released after the sign-off driver ended (exit $status)"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
